# ARETE-RALU transaction model

import ralu_numeric as num

# sizing
ALU_LANES = 8
LANE_PARTITIONS = 4
ROW_ELEMENTS = LANE_PARTITIONS * ALU_LANES
BEAT_BITS = 1024
JOBS = 64
ACC_ROWS = 256
MAX_BEATS = 8
MAX_CONTRIBUTORS = 64
RESULT_ROWS = 16
MASK32 = 0xFFFFFFFF

# descriptor fields
DESC_JOB_LSB = 0
DESC_FORMAT_LSB = 6
DESC_OP_LSB = 9
DESC_BEATS_LSB = 11
DESC_CHUNK_LSB = 14
DESC_COUNT_LSB = 30
DESC_USED_BITS = 37

# drop causes
DROP_FORMAT = 1
DROP_OP = 2
DROP_COUNT_RANGE = 3
DROP_NO_WINDOW = 4
DROP_CHUNK = 5
DROP_FORMAT_MISMATCH = 6
DROP_OP_MISMATCH = 7
DROP_LENGTH_MISMATCH = 8
DROP_COUNT_MISMATCH = 9
DROP_SHORT = 10
DROP_LONG = 11
DROP_NAMES = {
    DROP_FORMAT: "format",
    DROP_OP: "op",
    DROP_COUNT_RANGE: "count range",
    DROP_NO_WINDOW: "no window",
    DROP_CHUNK: "chunk",
    DROP_FORMAT_MISMATCH: "format mismatch",
    DROP_OP_MISMATCH: "op mismatch",
    DROP_LENGTH_MISMATCH: "length mismatch",
    DROP_COUNT_MISMATCH: "count mismatch",
    DROP_SHORT: "short",
    DROP_LONG: "long",
}

# register map
REG_ID = 0x000
REG_CONFIG = 0x004
REG_DROP_STATUS = 0x008
REG_DROP_COUNT = 0x00C
REG_PACKET_COUNT = 0x010
REG_ROW_COUNT = 0x014
REG_EGRESS_COUNT = 0x018
REG_ABORT = 0x020
REG_JOB_WINDOW = 0x400
ID_VALUE = 0x52414C55
CONFIG_VALUE = ALU_LANES | (RESULT_ROWS << 8) | (LANE_PARTITIONS << 16) | (1 << 24)
COUNTER_REGISTERS = (REG_DROP_COUNT, REG_PACKET_COUNT, REG_ROW_COUNT, REG_EGRESS_COUNT)


def job_window_address(job):
    return REG_JOB_WINDOW + 4 * job


def make_desc(job, fmt, op, beats, chunk, count, reserved=0):
    return ((job & 0x3F) << DESC_JOB_LSB
            | (fmt & 0x7) << DESC_FORMAT_LSB
            | (op & 0x3) << DESC_OP_LSB
            | ((beats - 1) & 0x7) << DESC_BEATS_LSB
            | (chunk & 0xFFFF) << DESC_CHUNK_LSB
            | (count & 0x7F) << DESC_COUNT_LSB
            | (reserved & ((1 << 27) - 1)) << DESC_USED_BITS)


class Descriptor:
    def __init__(self, value):
        self.value = value
        self.job = (value >> DESC_JOB_LSB) & 0x3F
        self.fmt = (value >> DESC_FORMAT_LSB) & 0x7
        self.op = (value >> DESC_OP_LSB) & 0x3
        self.beats = ((value >> DESC_BEATS_LSB) & 0x7) + 1
        self.chunk = (value >> DESC_CHUNK_LSB) & 0xFFFF
        self.count = (value >> DESC_COUNT_LSB) & 0x7F

    def egress_value(self):
        return self.value & ((1 << DESC_USED_BITS) - 1)


# beat packing
def pack_rows(fmt, rows):
    """Pack rows of element codes (32 per row) into beats, rows_per_beat rows a beat."""
    width = num.ELEMENT_BITS[fmt]
    per_beat = num.ROWS_PER_BEAT[fmt]
    beats = []
    for first_row in range(0, len(rows), per_beat):
        data = 0
        for offset, row in enumerate(rows[first_row:first_row + per_beat]):
            for element, code in enumerate(row):
                data |= (code & ((1 << width) - 1)) << (width * (ROW_ELEMENTS * offset + element))
        beats.append(data)
    return beats


def unpack_beat(fmt, data):
    """Split a beat into rows of element codes."""
    width = num.ELEMENT_BITS[fmt]
    mask = (1 << width) - 1
    rows = []
    for row in range(num.ROWS_PER_BEAT[fmt]):
        base = ROW_ELEMENTS * row
        rows.append([(data >> (width * (base + element))) & mask for element in range(ROW_ELEMENTS)])
    return rows


class EgressPacket:
    def __init__(self, desc, beats):
        self.desc = desc
        self.job = desc & 0x3F
        self.beats = beats
        self.optional = False
        self.settled = False

    def words(self):
        """(data, desc, last, optional) per beat, desc on the first beat only."""
        result = []
        for index, data in enumerate(self.beats):
            desc = self.desc if index == 0 else 0
            last = 1 if index == len(self.beats) - 1 else 0
            result.append((data, desc, last, 1 if self.optional else 0))
        return result


class JobState:
    def __init__(self):
        self.window_valid = False
        self.open = False
        self.received = 0
        self.chunk_high = 0
        # context SRAM, not reset
        self.base = 0
        self.chunk_low = 0
        self.fmt = 0
        self.op = 0
        self.beats = 1
        self.count = 0

    def clear(self):
        self.window_valid = False
        self.open = False
        self.received = 0
        self.chunk_high = 0

    def chunk(self):
        return (self.chunk_high << 5) | self.chunk_low

    def status_word(self):
        return ((1 << 31 if self.window_valid else 0)
                | (1 << 30 if self.open else 0)
                | (self.received & 0x7F) << 16
                | (self.chunk_high & 0x7FF))


class ModelError(Exception):
    pass


class RaluModel:
    """Engine model at packet and register-access level.

    Packets take effect at their last beat in arrival order, and results are
    listed in commit order. Counter and status reads are only defined once the
    traffic before them has settled (see settle()).
    """

    def __init__(self):
        self.accumulator = [[0] * ROW_ELEMENTS for _ in range(ACC_ROWS)]
        self.jobs = [JobState() for _ in range(JOBS)]
        self.egress = []
        self.drop_log = []
        self.partial = []
        self.partial_desc = 0
        self.unsettled_rows = 0
        self._clear_core()

    def _clear_core(self):
        for job in self.jobs:
            job.clear()
        self.drop_status = 0
        self.drop_count = 0
        self.packet_count = 0
        self.row_count = 0
        self.egress_count = 0
        self.partial = []
        self.unsettled_rows = 0

    # resets
    def core_reset(self):
        """Core reset: results not yet settled become optional."""
        for packet in self.egress:
            if not packet.settled:
                packet.optional = True
                packet.settled = True
        self._clear_core()

    def apb_reset(self):
        pass

    def settle(self):
        """Declare every earlier packet committed, issued and out of egress."""
        if self.partial:
            raise ModelError("settle inside a packet")
        for packet in self.egress:
            packet.settled = True
        self.unsettled_rows = 0

    def is_settled(self):
        return not self.partial and all(packet.settled for packet in self.egress) and self.unsettled_rows == 0

    # ingress
    def ingress_beat(self, data, desc, last):
        """One ingress beat; desc counts on the first beat of a packet only."""
        if not self.partial:
            self.partial_desc = desc
        self.partial.append(data)
        if last:
            beats = self.partial
            self.partial = []
            return self._finish(Descriptor(self.partial_desc), beats)
        return None

    def check(self, desc, beat_count):
        """Drop cause of a packet, 0 when it commits."""
        if desc.fmt not in num.FORMATS:
            return DROP_FORMAT
        if desc.op not in num.OPS:
            return DROP_OP
        if desc.count == 0 or desc.count > MAX_CONTRIBUTORS:
            return DROP_COUNT_RANGE
        job = self.jobs[desc.job]
        if not job.window_valid:
            return DROP_NO_WINDOW
        if beat_count < desc.beats:
            return DROP_SHORT
        if beat_count > desc.beats:
            return DROP_LONG
        if job.open:
            if desc.chunk != job.chunk():
                return DROP_CHUNK
            if desc.fmt != job.fmt:
                return DROP_FORMAT_MISMATCH
            if desc.op != job.op:
                return DROP_OP_MISMATCH
            if desc.beats != job.beats:
                return DROP_LENGTH_MISMATCH
            if desc.count != job.count:
                return DROP_COUNT_MISMATCH
        return 0

    def _finish(self, desc, beats):
        cause = self.check(desc, len(beats))
        if cause:
            self.drop_count = (self.drop_count + 1) & MASK32
            if not self.drop_status >> 31:
                self.drop_status = (1 << 31) | (desc.job << 8) | cause
            self.drop_log.append((desc.job, cause))
            return ("drop", cause)
        return self._commit(desc, beats)

    def _commit(self, desc, beats):
        job = self.jobs[desc.job]

        # update the chunk state
        first = not job.open
        if first:
            job.open = True
            job.received = 1
            job.chunk_high = desc.chunk >> 5
            job.chunk_low = desc.chunk & 0x1F
            job.fmt = desc.fmt
            job.op = desc.op
            job.beats = desc.beats
            job.count = desc.count
        else:
            job.received += 1
        last = job.received == job.count
        if last:
            job.open = False

        # accumulate every row of the packet
        is_int = num.is_int_format(desc.fmt)
        rows = []
        for data in beats:
            for codes in unpack_beat(desc.fmt, data):
                rows.append([num.decode(desc.fmt, code) for code in codes])
        for index, row in enumerate(rows):
            target = self.accumulator[(job.base + index) % ACC_ROWS]
            for element in range(ROW_ELEMENTS):
                target[element] = num.alu(desc.op, is_int, first, target[element], row[element])
        self.packet_count = (self.packet_count + 1) & MASK32
        self.row_count = (self.row_count + len(rows)) & MASK32
        self.unsettled_rows += len(rows)
        if not last:
            return ("commit", None)

        # round the finished rows and pack them
        results = []
        for index in range(len(rows)):
            source = self.accumulator[(job.base + index) % ACC_ROWS]
            results.append([num.encode(desc.fmt, value) for value in source])
        packet = EgressPacket(desc.egress_value(), pack_rows(desc.fmt, results))
        self.egress.append(packet)
        self.egress_count = (self.egress_count + 1) & MASK32
        return ("last", packet)

    # register access
    def apb_write(self, address, data):
        """Returns pslverr."""
        data &= MASK32
        if address in (REG_ID, REG_CONFIG):
            return 0
        if address == REG_DROP_STATUS:
            if data >> 31:
                self.drop_status = 0
            return 0
        if address == REG_DROP_COUNT:
            self.drop_count = 0
            return 0
        if address == REG_PACKET_COUNT:
            self.packet_count = 0
            return 0
        if address == REG_ROW_COUNT:
            self.row_count = 0
            return 0
        if address == REG_EGRESS_COUNT:
            self.egress_count = 0
            return 0
        if address == REG_ABORT:
            job = self.jobs[data & 0x3F]
            job.window_valid = False
            job.open = False
            job.received = 0
            return 0
        if REG_JOB_WINDOW <= address < REG_JOB_WINDOW + 4 * JOBS and address % 4 == 0:
            job = self.jobs[(address - REG_JOB_WINDOW) // 4]
            job.window_valid = True
            job.open = False
            job.received = 0
            job.base = data & 0xFF
            return 0
        return 1

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_CONFIG:
            return CONFIG_VALUE, 0
        if address == REG_ABORT:
            return 0, 0
        is_window = REG_JOB_WINDOW <= address < REG_JOB_WINDOW + 4 * JOBS and address % 4 == 0
        if address in (REG_DROP_STATUS,) + COUNTER_REGISTERS or is_window:
            if not self.is_settled():
                raise ModelError("read of 0x%03x before the traffic settled" % address)
        if address == REG_DROP_STATUS:
            return self.drop_status, 0
        if address == REG_DROP_COUNT:
            return self.drop_count, 0
        if address == REG_PACKET_COUNT:
            return self.packet_count, 0
        if address == REG_ROW_COUNT:
            return self.row_count, 0
        if address == REG_EGRESS_COUNT:
            return self.egress_count, 0
        if is_window:
            return self.jobs[(address - REG_JOB_WINDOW) // 4].status_word(), 0
        return 0, 1
