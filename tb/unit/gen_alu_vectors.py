#!/usr/bin/env python3
# LANE unit vectors

"""Write the cycle-by-cycle vectors of the LANE unit testbench, with results from the element model."""

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

from ralu_numeric import OP_MAX, OP_MIN, OP_SUM, alu, fp32_is_inf, fp32_is_nan

ELEMENTS = 8
SLOTS = 128
ROWS = 256
LATENCY = 8
REISSUE_MIN = 6
SLOT_REUSE_MIN = 2
START_CYCLE = 4


# operand pairs
def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def directed_float_pairs():
    one = 0x3F800000
    largest = 0x7F7FFFFF
    smallest = 0x00000001
    largest_subnormal = 0x007FFFFF
    smallest_normal = 0x00800000
    infinity = 0x7F800000
    pairs = [
        (0x7FC00000, one), (one, 0x7FC00001), (0x7F800001, one), (0xFFFFFFFF, 0x7FFFFFFF),
        (infinity, one), (one, infinity | 1 << 31), (infinity, infinity), (infinity, infinity | 1 << 31),
        (infinity | 1 << 31, infinity | 1 << 31), (infinity, 0x7F800001),
        (0, 0), (0x80000000, 0x80000000), (0, 0x80000000), (0x80000000, 0),
        (one, 0x80000000), (0x80000000, one), (smallest, 0x80000000), (0, smallest | 1 << 31),
        (one, one | 1 << 31), (largest, largest | 1 << 31), (smallest, smallest | 1 << 31),
        (one | 1 << 31, one), (largest | 1 << 31, largest), (smallest | 1 << 31, smallest),
        (smallest_normal | 1 << 31, smallest_normal),
        (smallest, smallest), (largest_subnormal, smallest), (largest_subnormal, largest_subnormal),
        (smallest_normal, smallest | 1 << 31), (smallest_normal, smallest_normal | 1 << 31),
        (0x00800001, 0x80800000), (0x01000000, 0x80FFFFFF),
        (largest, largest), (largest, 0x73000000), (largest, 0x72FFFFFF), (largest, 0x73000001),
        (largest | 1 << 31, 0xF3000000), (0x7F000000, 0x7F000000),
        (one, 0x33800000), (0x3F800001, 0x33800000), (one, 0xB3800000), (0x3F800001, 0xB3800000),
        (one, 0x33800001), (one, 0x33000000), (0x3FC00000, 0x3FC00001), (0x3FFFFFFF, 0x34000000),
        (one, 0xBF7FFFFF), (one, 0xBF800001), (0x4B000000, 0x3F000000), (0x4B000001, 0x3F000000),
        (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F800000),
        (one, 0x0D800000), (one, 0x8D800000), (0x3F800001, 0x8D800000),
    ]
    return pairs


def directed_integer_pairs():
    return [
        (0x7FFFFFFF, 1), (0x80000000, 0xFFFFFFFF), (0xFFFFFFFF, 1), (0x80000000, 0x80000000),
        (0x7FFFFFFF, 0x7FFFFFFF), (0, 0), (0, 0x80000000), (0x7FFFFFFF, 0x80000000),
        (0xFFFFFFFF, 0), (0xFFFFFFFE, 0xFFFFFFFF), (5, 0xFFFFFFFB), (0x12345678, 0x87654321),
    ]


def random_finite(generator):
    while True:
        bits = generator.getrandbits(32)
        if not fp32_is_nan(bits) and not fp32_is_inf(bits):
            return bits


def random_float_pair(generator):
    kind = generator.randrange(9)
    if kind == 0:
        return generator.getrandbits(32), generator.getrandbits(32)
    if kind == 7:
        # exact cancellation to +0
        bits = random_finite(generator)
        return bits, bits ^ 0x80000000
    if kind == 1:
        # cancellation: equal or neighbouring exponents, opposite signs
        exponent = generator.randrange(0, 255)
        other = min(254, max(0, exponent + generator.randrange(-1, 2)))
        sign = generator.randrange(2)
        return (pack(sign, exponent, generator.getrandbits(23)),
                pack(sign ^ 1, other, generator.getrandbits(23)))
    if kind == 2:
        # subnormal operands
        return (pack(generator.randrange(2), 0, generator.getrandbits(23)),
                pack(generator.randrange(2), generator.randrange(0, 3), generator.getrandbits(23)))
    if kind == 3:
        # exponent differences around the aligned width
        exponent = generator.randrange(30, 255)
        other = exponent - generator.randrange(22, 30)
        return (pack(generator.randrange(2), exponent, generator.getrandbits(23)),
                pack(generator.randrange(2), other, generator.getrandbits(23)))
    if kind == 4:
        # exact ties: half of the larger operand's last place, with sum or difference
        exponent = generator.randrange(25, 255)
        return (pack(generator.randrange(2), exponent, generator.getrandbits(23)),
                pack(generator.randrange(2), exponent - 24, 0))
    if kind == 5:
        # same exponent, same sign: carry out with a dropped bit
        exponent = generator.randrange(1, 255)
        sign = generator.randrange(2)
        return (pack(sign, exponent, generator.getrandbits(23)),
                pack(sign, exponent, generator.getrandbits(23)))
    if kind == 6:
        # near the overflow threshold
        return (pack(generator.randrange(2), 254, generator.getrandbits(23)),
                pack(generator.randrange(2), generator.randrange(225, 255), generator.getrandbits(23)))
    return random_finite(generator), random_finite(generator)


def random_special(generator):
    choice = generator.randrange(6)
    if choice == 0:
        return pack(generator.randrange(2), 0xFF, generator.getrandbits(23) | 1)
    if choice == 1:
        return pack(generator.randrange(2), 0xFF, 0)
    if choice == 2:
        return pack(generator.randrange(2), 0, 0)
    if choice == 3:
        return pack(generator.randrange(2), 0, generator.getrandbits(23))
    return random_finite(generator)


def random_integer_pair(generator):
    kind = generator.randrange(3)
    if kind == 0:
        return generator.getrandbits(32), generator.getrandbits(32)
    if kind == 1:
        return 0x7FFFFFFF - generator.getrandbits(8), generator.getrandbits(9)
    return 0x80000000 + generator.getrandbits(8), (-generator.getrandbits(9)) & 0xFFFFFFFF


# cycle schedule
class Schedule:
    """Places staging writes and issues under the contract's rules and predicts the results."""

    def __init__(self):
        self.cycles = {}
        self.slot_free = [0] * SLOTS
        self.slot_written = [None] * SLOTS
        self.row_issued = [-REISSUE_MIN] * ROWS
        self.next_slot = 0
        self.next_row = 0
        self.dec_cursor = START_CYCLE
        self.issue_cursor = START_CYCLE
        self.gap_counts = {}

    def line(self, cycle):
        return self.cycles.setdefault(cycle, {})

    def stage(self, values, cycle=None):
        slot = self.next_slot
        self.next_slot = (slot + 1) % SLOTS
        if cycle is None:
            cycle = max(self.dec_cursor, self.slot_free[slot])
            while 'dec' in self.line(cycle):
                cycle += 1
        assert cycle >= self.slot_free[slot] and 'dec' not in self.line(cycle), f'slot {slot} busy in cycle {cycle}'
        self.line(cycle)['dec'] = (slot, list(values))
        self.slot_written[slot] = cycle
        self.dec_cursor = max(self.dec_cursor, cycle + 1)
        return slot

    def allocate_row(self):
        row = self.next_row
        self.next_row = (row + 1) % ROWS
        return row

    def issue(self, cycle, slot, row, op, integer, first, last):
        line = self.line(cycle)
        assert 'iss' not in line, f'two issues in cycle {cycle}'
        assert self.slot_written[slot] is not None and self.slot_written[slot] < cycle, f'slot {slot} not staged'
        gap = cycle - self.row_issued[row]
        assert gap >= REISSUE_MIN, f'row {row} reissued after {gap} cycles'
        if not first:
            self.gap_counts[gap] = self.gap_counts.get(gap, 0) + 1
        self.row_issued[row] = cycle
        self.slot_free[slot] = max(self.slot_free[slot], cycle + SLOT_REUSE_MIN)
        line['iss'] = (slot, row, op, integer, first, last)

    def block(self, contributions, pattern, operations, rows=None):
        """Stage and issue one block of rows.

        contributions maps a row key to its list of element-value lists, pattern lists (offset, row key) in any
        order and operations maps a row key to (op, integer). A row's first issue is its first contribution and
        its last issue its last. Rows not given in rows get fresh accumulator rows.
        """
        pattern = sorted(pattern)
        totals = {}
        slots = []
        for _, key in pattern:
            index = totals.get(key, 0)
            totals[key] = index + 1
            slots.append(self.stage(contributions[key][index]))
        rows = dict(rows or {})
        for _, key in pattern:
            if key not in rows:
                rows[key] = self.allocate_row()
        start = max(self.issue_cursor, self.dec_cursor)
        issued = {}
        for (offset, key), slot in zip(pattern, slots):
            index = issued.get(key, 0)
            issued[key] = index + 1
            op, integer = operations[key]
            self.issue(start + offset, slot, rows[key], op, integer, index == 0, index == totals[key] - 1)
        self.issue_cursor = start + pattern[-1][0] + 1

    def stream(self, contributions, pattern, operations):
        """As block, but each staging write comes exactly one cycle before the issue that reads it."""
        pattern = sorted(pattern)
        totals = {}
        for _, key in pattern:
            totals[key] = totals.get(key, 0) + 1
        rows = {key: self.allocate_row() for key in totals}
        start = max(self.issue_cursor, self.dec_cursor + 1)
        issued = {}
        for offset, key in pattern:
            index = issued.get(key, 0)
            issued[key] = index + 1
            slot = self.stage(contributions[key][index], start + offset - 1)
            op, integer = operations[key]
            self.issue(start + offset, slot, rows[key], op, integer, index == 0, index == totals[key] - 1)
        self.issue_cursor = start + pattern[-1][0] + 1

    def render(self, path, generator_name, notes):
        staging = [None] * SLOTS
        accumulator = [[0] * ELEMENTS for _ in range(ROWS)]
        expected = {}
        last_cycle = max(self.cycles)
        for cycle in range(last_cycle + 1):
            line = self.cycles.get(cycle, {})
            if 'iss' in line:
                slot, row, op, integer, first, last = line['iss']
                values = staging[slot]
                accumulator[row] = [alu(op, integer, first, accumulator[row][element], values[element])
                                    for element in range(ELEMENTS)]
                if last:
                    expected[cycle + LATENCY] = list(accumulator[row])
            if 'dec' in line:
                slot, values = line['dec']
                staging[slot] = values
        end = max(list(expected) + [last_cycle]) + LATENCY
        # One line per cycle: a 32-bit header, the staging write data and the expected result data. Header bits:
        # [31] expected res_valid, [30] dec_valid, [29:23] dec_slot, [22] iss_valid, [21:15] iss_slot,
        # [14:7] iss_row, [6:5] iss_op, [4] iss_int, [3] iss_first, [2] iss_last, [0] end of vectors.
        lines = [f'// generated by {generator_name}, do not edit']
        lines += [f'// {note}' for note in notes]
        for cycle in range(end + 1):
            line = self.cycles.get(cycle, {})
            header = 0
            dec_data = 0
            result = 0
            if cycle in expected:
                header |= 1 << 31
                for element, value in enumerate(expected[cycle]):
                    result |= value << (32 * element)
            if 'dec' in line:
                slot, values = line['dec']
                header |= 1 << 30 | slot << 23
                for element, value in enumerate(values):
                    dec_data |= value << (32 * element)
            if 'iss' in line:
                slot, row, op, integer, first, last = line['iss']
                header |= 1 << 22 | slot << 15 | row << 7 | op << 5 | integer << 4 | first << 3 | last << 2
            if cycle == end:
                header |= 1
            lines.append(f'{header:08x}{dec_data:064x}{result:064x}')
        Path(path).write_text('\n'.join(lines) + '\n')
        return end + 1, len(expected)


def rows_of(pairs, generator, filler):
    """Group operand pairs into rows of ELEMENTS, padding the last row."""
    pairs = list(pairs)
    while len(pairs) % ELEMENTS:
        pairs.append(filler(generator))
    return [pairs[index:index + ELEMENTS] for index in range(0, len(pairs), ELEMENTS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--output', default='tests/cases/alu_lane.hex')
    parser.add_argument('--seed', type=int, default=20260105)
    parser.add_argument('--float-pairs', type=int, default=3000)
    parser.add_argument('--other-pairs', type=int, default=400)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    schedule = Schedule()

    # operand pairs per operation
    float_pairs = directed_float_pairs()
    integer_pairs = directed_integer_pairs()
    suites = [
        ('float sum', OP_SUM, 0, float_pairs + [random_float_pair(generator) for _ in range(arguments.float_pairs)],
         random_float_pair),
        ('float max', OP_MAX, 0, float_pairs + [(random_special(generator), random_special(generator))
                                                for _ in range(arguments.other_pairs)], random_float_pair),
        ('float min', OP_MIN, 0, float_pairs + [(random_special(generator), random_special(generator))
                                                for _ in range(arguments.other_pairs)], random_float_pair),
        ('integer sum', OP_SUM, 1, integer_pairs + [random_integer_pair(generator)
                                                    for _ in range(arguments.other_pairs)], random_integer_pair),
        ('integer max', OP_MAX, 1, integer_pairs + [random_integer_pair(generator)
                                                    for _ in range(arguments.other_pairs)], random_integer_pair),
        ('integer min', OP_MIN, 1, integer_pairs + [random_integer_pair(generator)
                                                    for _ in range(arguments.other_pairs)], random_integer_pair),
    ]

    # two contributions per row, the second after 6, 7, 8 or more cycles, several rows in flight
    spacings = [6, 7, 8, 6, 9, 12]
    block_index = 0
    for _, op, integer, pairs, filler in suites:
        rows = rows_of(pairs, generator, filler)
        position = 0
        while position < len(rows):
            spacing = spacings[block_index % len(spacings)]
            width = min(spacing, len(rows) - position, 6)
            block_rows = rows[position:position + width]
            contributions = {index: [[b for b, _ in row], [a for _, a in row]]
                             for index, row in enumerate(block_rows)}
            pattern = [(index, index) for index in range(width)]
            pattern += [(index + spacing, index) for index in range(width)]
            operations = {index: (op, integer) for index in range(width)}
            schedule.block(contributions, pattern, operations)
            position += width
            block_index += 1

    # chains of contributions at exactly 6, 7 and 8 cycles, one row and two or three alternating rows
    depth = 5
    for integer, op, filler in [(0, OP_SUM, random_float_pair), (1, OP_SUM, random_integer_pair),
                                (0, OP_MAX, random_float_pair), (1, OP_MIN, random_integer_pair)]:
        for spacing in (6, 7, 8):
            for rows_in_flight in (1, 2, 3):
                contributions = {index: [[filler(generator)[0] for _ in range(ELEMENTS)] for _ in range(depth)]
                                 for index in range(rows_in_flight)}
                step = spacing // rows_in_flight if spacing % rows_in_flight == 0 else 1
                pattern = [(round_index * spacing + index * step, index)
                           for round_index in range(depth) for index in range(rows_in_flight)]
                operations = {index: (op, integer) for index in range(rows_in_flight)}
                schedule.block(contributions, pattern, operations)

    # the same macro address in both halves: a write to one half meets a read of the other and is not forwarded
    for _ in range(8):
        high_row = schedule.allocate_row() | ROWS // 2
        low_row = high_row - ROWS // 2
        contributions = {key: [[random_float_pair(generator)[0] for _ in range(ELEMENTS)] for _ in range(3)]
                         for key in ('high', 'low')}
        pattern = [(0, 'high'), (1, 'low'), (7, 'high'), (13, 'low'), (19, 'high'), (25, 'low')]
        operations = {'high': (OP_SUM, 0), 'low': (OP_SUM, 1)}
        schedule.block(contributions, pattern, operations, rows={'high': high_row, 'low': low_row})

    # back-to-back forwarding with a different operation on each row
    for _ in range(6):
        operations = {index: (generator.randrange(3), generator.randrange(2)) for index in range(6)}
        contributions = {}
        for index, (_, integer) in operations.items():
            filler = random_integer_pair if integer else random_float_pair
            contributions[index] = [[filler(generator)[0] for _ in range(ELEMENTS)] for _ in range(3)]
        pattern = [(round_index * 6 + index, index) for round_index in range(3) for index in range(6)]
        schedule.block(contributions, pattern, operations)

    # staging writes one cycle ahead of their issue, with rows reissued after exactly 6 cycles
    for _ in range(4):
        operations = {index: (OP_SUM, generator.randrange(2)) for index in range(6)}
        contributions = {}
        for index, (_, integer) in operations.items():
            filler = random_integer_pair if integer else random_float_pair
            contributions[index] = [[filler(generator)[0] for _ in range(ELEMENTS)] for _ in range(4)]
        pattern = [(round_index * 6 + index, index) for round_index in range(4) for index in range(6)]
        schedule.stream(contributions, pattern, operations)

    notes = [f'seed {arguments.seed}',
             'accumulate issues by reissue distance: '
             + ', '.join(f'{gap}: {count}' for gap, count in sorted(schedule.gap_counts.items()))]
    cycles, results = schedule.render(arguments.output, 'tb/unit/gen_alu_vectors.py', notes)
    print(f'wrote {arguments.output}: {cycles} cycles, {results} result rows')
    print(notes[1])


if __name__ == '__main__':
    main()
