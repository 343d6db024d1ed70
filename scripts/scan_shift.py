#!/usr/bin/env python3
"""Scan shift simulation of a routed level through every chain of its scan listing.

The simulator command is a template with {files} and {top}, given by the make rules.
"""

import argparse
import random
import re
import sys
from pathlib import Path

import gate_sim

BENCHES = {"ralu_lane": "scan_lane_tb", "ralu_slicer": "scan_slicer_tb", "ralu_top": "scan_top_tb"}
SNAPSHOTS = 8
PERIOD_NS = 10
HEADER = re.compile(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]")
SPARE_FLOP = re.compile(r"spare_\d+_flop")


class Chain:
    def __init__(self, level, instance, index, clock, length, port, members):
        self.level = level
        self.instance = instance
        self.index = index
        self.clock = clock
        self.length = length
        self.port = port
        self.members = members

    @property
    def name(self):
        return f"{self.instance or self.level}/{self.index}"


def read_listing(path, level, instance, offset):
    """Chains of one scan listing, their ports shifted by offset."""
    if not path.exists():
        gate_sim.fail(f"scan: no chain listing {path} (make route views)")
    chains = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("chain "):
            match = HEADER.fullmatch(line.strip())
            if not match:
                gate_sim.fail(f"scan: unparsed header in {path}: {line}")
            index, clock, length, port_in, port_out = match.groups()
            if port_in != port_out:
                gate_sim.fail(f"scan: chain {index} of {path} enters at scan_in[{port_in}], leaves at scan_out[{port_out}]")
            chains.append(Chain(level, instance, int(index), clock, int(length), offset + int(port_in), []))
        elif line.startswith("  ") and chains:
            chains[-1].members.append(line.strip().replace("\\", ""))
        else:
            gate_sim.fail(f"scan: unparsed line in {path}: {line}")
    for chain in chains:
        if len(chain.members) != chain.length:
            gate_sim.fail(f"scan: chain {chain.index} of {path} lists {len(chain.members)} flops for length {chain.length}")
    print(f"scan: {len(chains)} chains of {instance or level} listed in {path}", flush=True)
    return chains


def partitions(constants):
    """Instances of each partition in the top, in the order of the top's scan ports."""
    return {"ralu_slicer": ["u_slicer"], "ralu_lane": [f"u_lane{k}" for k in range(constants["LANE_PARTITIONS"])]}


def plan_chains(level, build, constants):
    """Every chain at the level's scan ports; at the top, the partitions' chains behind their instances."""
    chains = read_listing(build / level / "scan_chains.txt", level, "", 0)
    expected = constants["SCAN_CHAINS_LANE"] if level == "ralu_lane" else constants["SCAN_CHAINS_SLICER"]
    if level == "ralu_top":
        expected = constants["SCAN_CHAINS"]
        offset = constants["SCAN_CHAINS_TOP"]
        for partition, instances in partitions(constants).items():
            width = constants["SCAN_CHAINS_SLICER" if partition == "ralu_slicer" else "SCAN_CHAINS_LANE"]
            for instance in instances:
                chains += read_listing(build / partition / "scan_chains.txt", partition, instance, offset)
                offset += width
    ports = sorted(chain.port for chain in chains)
    if ports != list(range(expected)):
        gate_sim.fail(f"scan: {level} listings give ports {ports}, the package asks for 0..{expected - 1}")
    if level == "ralu_top":
        for clock, name in (("clk", "SCAN_CHAINS_TOP_CORE"), ("apb_clk", "SCAN_CHAINS_TOP_APB")):
            count = sum(1 for chain in chains if not chain.instance and chain.clock == clock)
            if count != constants[name]:
                gate_sim.fail(f"scan: the top lists {count} {clock} chains, the package asks for {name} = "
                              f"{constants[name]}")
    return sorted(chains, key=lambda chain: chain.port)


def netlists_of(level, routed, constants):
    names = [level] + (list(partitions(constants)) if level == "ralu_top" else [])
    paths = [routed[name] for name in names]
    for path in paths:
        if not path.exists():
            gate_sim.fail(f"scan: no routed netlist {path} (make route views)")
    return paths


def clock_gates(level, routed, constants):
    """Every clock gate instance below the level, as (partition instance, name)."""
    places = [(level, "")]
    if level == "ralu_top":
        places += [(partition, instance) for partition, instances in partitions(constants).items()
                   for instance in instances]
    gates = []
    for netlist, instance in places:
        text = routed[netlist].read_text()
        for name in re.findall(r"^\s*ICGx\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
            gates.append((instance, name.lstrip("\\")))
    return gates


def check_coverage(level, routed, chains, constants):
    """Fail unless the listed flops are exactly the scan flops of each netlist."""
    places = [(level, "")]
    if level == "ralu_top":
        places += [(partition, instances[0]) for partition, instances in partitions(constants).items()]
    for netlist, instance in places:
        text = routed[netlist].read_text()
        flops = {name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}
        spares = {name for name in flops if SPARE_FLOP.fullmatch(name)}
        flops -= spares
        listed = [name for chain in chains if chain.instance == instance for name in chain.members]
        if len(set(listed)) != len(listed):
            gate_sim.fail(f"scan: {netlist} lists a flop twice")
        if spares & set(listed):
            gate_sim.fail(f"scan: {netlist}: spare flops on a chain, such as {sorted(spares & set(listed))[:3]}")
        unlisted = flops - set(listed)
        unknown = set(listed) - flops
        if unlisted or unknown:
            gate_sim.fail(f"scan: {netlist}: {len(unlisted)} scan flops on no chain (such as "
                          f"{sorted(unlisted)[:3]}), {len(unknown)} listed flops not in the netlist (such as "
                          f"{sorted(unknown)[:3]})")
        print(f"scan: {netlist}: all {len(flops)} scan flops listed once, {len(spares)} spare flops off the chains",
              flush=True)


def reference(bench, instance, name, pin):
    path = f"{bench}.u_dut." + (f"{instance}." if instance else "")
    return f"{path}\\{name} .{pin}"


def write_plan(folder, level, chains, gates, bench, seed):
    """Stimulus, expected scan outputs and member values, the plan package and the probe module."""
    cycles = 2 * max(chain.length for chain in chains) + 64
    width = len(chains)
    stimulus = []
    for chain in chains:
        generator = random.Random(f"{seed}:{level}:{chain.port}")
        stimulus.append([generator.randint(0, 1) for _ in range(cycles)])

    # After edge e, the flop at position p holds the bit shifted in at edge e - p, inverted p + 1 times
    def held(chain, position, edge):
        shifted = edge - position
        if shifted < 0:
            return "x"
        return str(stimulus[chain.port][shifted] ^ ((position + 1) & 1))

    with open(folder / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[port][cycle]) for port in reversed(range(width))) + "\n")
    with open(folder / "expected.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(held(chains[port], chains[port].length - 1, cycle)
                                 for port in reversed(range(width))) + "\n")

    members = [(chain, position, name) for chain in chains for position, name in enumerate(chain.members)]
    last = cycles - SNAPSHOTS
    with open(folder / "member_expected.mem", "w") as handle:
        for chain, position, _ in members:
            handle.write("".join(held(chain, position, last + snapshot) for snapshot in reversed(range(SNAPSHOTS))))
            handle.write("\n")
    with open(folder / "member_port.mem", "w") as handle:
        handle.write("".join(f"{chain.port:x}\n" for chain, _, _ in members))
    with open(folder / "members.txt", "w") as handle:
        handle.write("".join(f"{index} {chain.name} {position} {name}\n"
                             for index, (chain, position, name) in enumerate(members)))

    plan = folder / "scan_plan.sv"
    plan.write_text(
        f"// Scan shift plan of {level}, written by scripts/scan_shift.py\n\n"
        "package scan_plan;\n\n"
        f"  localparam int CHAINS = {width};\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam int MEMBERS = {len(members)};\n"
        f"  localparam int GATES = {len(gates)};\n"
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};\n"
        f"  localparam realtime PERIOD = {PERIOD_NS}ns;\n"
        + "".join(f'  localparam string {name.upper()}_FILE = "{(folder / (name + ".mem")).resolve()}";\n'
                  for name in ("stimulus", "expected", "member_expected", "member_port"))
        + "\nendpackage\n")

    probes = folder / "scan_probes.sv"
    with open(probes, "w") as handle:
        handle.write(f"// Scan flop and clock gate probes of {level}, written by scripts/scan_shift.py\n\n"
                     "module scan_probes (\n"
                     "  output logic [scan_plan::MEMBERS-1:0] member,\n"
                     "  output logic [scan_plan::GATES-1:0] gate_enable\n"
                     ");\n\n")
        for index, (chain, _, name) in enumerate(members):
            handle.write(f"  assign member[{index}] = {reference(bench, chain.instance, name, 'QN')};\n")
        for index, (instance, name) in enumerate(gates):
            handle.write(f"  assign gate_enable[{index}] = {reference(bench, instance, name, 'SE')};\n")
        handle.write("\nendmodule\n")
    return cycles, members, plan, probes


def instance_block(text, cell, name, netlist):
    """Start and end of the connections of one instance."""
    for written in ("\\" + name + " ", name):
        start = re.search(r"^\s*" + cell + r"\s+" + re.escape(written) + r"\s*\(", text, re.M)
        if start:
            return start.end(), text.index(");", start.end())
    gate_sim.fail(f"scan: instance {name} not found in {netlist}")


def reconnect(text, cell, name, pins, netlist):
    start, end = instance_block(text, cell, name, netlist)
    block = text[start:end]
    for pin, value in pins.items():
        block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", block)
        if count != 1:
            gate_sim.fail(f"scan: {name} has {count} {pin} pins in {netlist}")
    return text[:start] + block + text[end:]


def break_copy(netlist, target, flop, gate):
    """A copy of the netlist with the scan input of one flop tied low and the SE pin of one clock gate tied low.

    The gate's enable is tied high, so that its flops still shift and only the SE probe sees the fault.
    """
    text = reconnect(netlist.read_text(), r"SDFH\w+", flop, {"SI": "1'b0"}, netlist)
    text = reconnect(text, r"ICG\w+", gate, {"SE": "1'b0", "ENA": "1'b1"}, netlist)
    target.write_text(text)


def parse_results(log):
    """Per-port results of the checker, the clock gate line and the verdict seen in the log."""
    text = log.read_text(errors="replace") if log.exists() else ""
    results = {}
    for fields in re.findall(r"^scan: chain (\d+) compared (\d+) mismatched (\d+) first (-?\d+) early (\d+) "
                             r"members (\d+) wrong (\d+) first_member (-?\d+)$", text, re.M):
        port, *values = (int(value) for value in fields)
        results[port] = dict(zip(("compared", "mismatched", "first", "early", "members", "wrong", "first_member"),
                                 values))
    gates = re.search(r"^scan: gates (\d+) disabled (\d+) first (-?\d+)$", text, re.M)
    warnings = len(re.findall(r"warning", text, re.I))
    return results, gates, "scan: all chains shift as listed" in text, warnings


def judge(chains, cycles, results, code, gates, passed_line):
    """Failing chains by port, and whether the run as a whole passed."""
    failing = {}
    for chain in chains:
        result = results.get(chain.port)
        if result is None:
            failing[chain.port] = "no result"
        elif result["compared"] != cycles - chain.length + 1:
            failing[chain.port] = f"{result['compared']} bits compared"
        elif result["mismatched"] or result["early"]:
            failing[chain.port] = f"{result['mismatched']} mismatches from edge {result['first']}, {result['early']} early"
        elif result["members"] != chain.length or result["wrong"]:
            failing[chain.port] = f"{result['wrong']} of {result['members']} flops hold the wrong bit"
    gates_ok = gates is not None and int(gates.group(2)) == 0
    return failing, code == 0 and not failing and gates_ok and passed_line


def run(bench, template, folder, sources, label):
    files = folder / "files.f"
    gate_sim.write_file_list(files, sources)
    log = folder / "run.log"
    code, seconds = gate_sim.simulate(template, files, bench, log, label)
    return log, code, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True, help="folder of this level's run")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=FILE",
                        help="routed netlist of a level in place of build/LEVEL/final.v")
    parser.add_argument("--source", type=Path, help="copy of the sources to take the package and benches from")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # Read the listings and the netlists
    if arguments.source:
        gate_sim.use_sources(arguments.source)
    constants = gate_sim.package_constants()
    routed = gate_sim.routed_netlists(arguments.build, list(BENCHES), arguments.netlist)
    chains = plan_chains(level, arguments.build, constants)
    netlists = netlists_of(level, routed, constants)
    check_coverage(level, routed, chains, constants)
    print(f"scan: {level}: {len(chains)} chains, {sum(c.length for c in chains)} flops, longest "
          f"{max(c.length for c in chains)}", flush=True)

    # Prepare the models and the plan
    cells, defined = gate_sim.prepare_cells(arguments.kit, folder.parent / "cells")
    gate_sim.check_models(netlists, defined)
    gates = clock_gates(level, routed, constants)
    bench = BENCHES[level]
    cycles, members, plan, probes = write_plan(folder, level, chains, gates, bench, arguments.seed)
    tb = gate_sim.SOURCES / "tb/scan"
    bench_files = [plan, tb / "scan_checker.sv", probes, tb / f"{bench}.sv"]
    print(f"scan: {cycles} shift cycles at {PERIOD_NS} ns, {len(members)} flops and {len(gates)} clock gates "
          f"probed", flush=True)

    # Shift through the level as routed
    log, code, seconds = run(bench, arguments.simulate, folder, cells + netlists + bench_files, "scan")
    results, gate_line, passed_line, warnings = parse_results(log)
    failing, passed = judge(chains, cycles, results, code, gate_line, passed_line)

    # Cut one link in a copy and see the check fail on that chain alone
    victim = chains[len(chains) // 2] if level != "ralu_top" else chains[constants["SCAN_CHAINS_TOP_CORE"] // 2]
    position = victim.length // 2
    broken_folder = folder / "broken"
    broken_folder.mkdir(exist_ok=True)
    broken_netlist = broken_folder / "final.v"
    own_gates = [index for index, (instance, _) in enumerate(gates) if not instance]
    gate = own_gates[len(own_gates) // 2]
    break_copy(netlists[0], broken_netlist, victim.members[position], gates[gate][1])
    broken_sources = cells + [broken_netlist] + netlists[1:] + bench_files
    broken_log, broken_code, broken_seconds = run(bench, arguments.simulate, broken_folder, broken_sources,
                                                  "scan (link cut)")
    broken_results, broken_gates, broken_line, _ = parse_results(broken_log)
    broken_failing, broken_passed = judge(chains, cycles, broken_results, broken_code, broken_gates, broken_line)
    gate_detected = broken_gates is not None and broken_gates.group(2, 3) == ("1", str(gate))
    detected = not broken_passed and list(broken_failing) == [victim.port] and gate_detected

    # Report every chain
    print(f"\n{'chain':<16}{'port':>5}  {'clock':<8}{'length':>7}{'compared':>10}{'mismatched':>12}"
          f"{'flops ok':>10}  result")
    for chain in chains:
        result = results.get(chain.port, {})
        flops_ok = result.get("members", 0) - result.get("wrong", 0)
        verdict = "pass" if chain.port not in failing else "FAIL " + failing[chain.port]
        print(f"{chain.name:<16}{chain.port:>5}  {chain.clock:<8}{chain.length:>7}{result.get('compared', 0):>10}"
              f"{result.get('mismatched', 0):>12}{flops_ok:>10}  {verdict}")
        if chain.port in failing and result.get("first_member", -1) >= 0:
            print(f"{'':<16}first wrong flop: {members[result['first_member']][2]}")
    if gate_line:
        print(f"\nclock gates with SE high in shift: {int(gate_line.group(1)) - int(gate_line.group(2))} of "
              f"{gate_line.group(1)}")
    else:
        print("\nclock gates: no result")
    print(f"simulator exit {code}, {seconds:.1f} s wall, {warnings} warning lines in {log}")
    print(f"broken copy: link cut into flop {position} of chain {victim.name} (port {victim.port}), "
          f"SE of clock gate {gates[gate][1]} tied low, {broken_seconds:.1f} s")
    if detected:
        print(f"broken copy: detected, only that chain fails ({broken_failing[victim.port]}), "
              "and only that clock gate is reported")
    else:
        print(f"broken copy: NOT detected as expected: failing ports {sorted(broken_failing)}, clock gate line "
              f"{broken_gates.group(0) if broken_gates else 'missing'}, exit {broken_code}")

    count = len(chains)
    print(f"{level}: {count - len(failing)} of {count} chains pass, {len(failing)} fail")
    ok = passed and detected
    print(f"scan shift {level}: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
