#!/usr/bin/env python3
"""Compare the capacitance and resistance of two SPEF files of one design.

Used by the ECO stage to show that its extraction agrees with the sign-off command's (specification, section
Timing ECO). Nets are matched by name. The script prints the totals of both files, their ratio, the median ratio
over nets with more than 0.1 fF, and the nets found in one file only. With --max-cap-pct it exits 1 when the
totals of capacitance differ by more than that share, and it exits 1 on any line it cannot read.
"""
import argparse
import gzip
import re
import statistics
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Return {net: (total cap in F, total resistance in ohm)} and the design name."""
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    c_unit = r_unit = None
    design = None
    section = None
    net = None
    cap = res = 0.0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_unit = float(value) * UNITS[unit.upper()]
            elif line == "*NAME_MAP":
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                cap = float(fields[2])
                res = 0.0
                section = None
            elif line == "*RES":
                section = "res"
            elif line in ("*CONN", "*CAP"):
                section = line
            elif line == "*END":
                if net is None:
                    raise SystemExit(f"{path}:{number}: *END outside a net")
                nets[net] = (cap * c_unit, res * r_unit)
                net = None
                section = None
            elif section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if not match:
                    section = None
                    if line.startswith("*"):
                        continue
                    raise SystemExit(f"{path}:{number}: unread line in the name map: {line}")
                names[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: unread resistor: {line}")
                res += float(fields[3])
    if c_unit is None or r_unit is None:
        raise SystemExit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        raise SystemExit(f"{path}: no net")
    return design, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="the sign-off command's SPEF")
    parser.add_argument("candidate", help="the flow's SPEF")
    parser.add_argument("--max-cap-pct", type=float, help="fail when total capacitance differs by more")
    args = parser.parse_args()

    ref_design, ref = read_spef(args.reference)
    new_design, new = read_spef(args.candidate)
    if ref_design != new_design:
        print(f"FAIL: designs differ ({ref_design} against {new_design})")
        return 1
    common = sorted(set(ref) & set(new))
    only_ref = len(set(ref) - set(new))
    only_new = len(set(new) - set(ref))
    ref_cap = sum(ref[n][0] for n in common)
    new_cap = sum(new[n][0] for n in common)
    ref_res = sum(ref[n][1] for n in common)
    new_res = sum(new[n][1] for n in common)
    ratios = [new[n][0] / ref[n][0] for n in common if ref[n][0] > 1e-16]
    cap_pct = 100.0 * (new_cap / ref_cap - 1.0)
    res_pct = 100.0 * (new_res / ref_res - 1.0) if ref_res else 0.0
    print(f"design {ref_design}: {len(common)} nets in both, {only_ref} only in the reference, "
          f"{only_new} only in the candidate")
    print(f"total capacitance: reference {ref_cap * 1e12:.4f} pF, candidate {new_cap * 1e12:.4f} pF, "
          f"difference {cap_pct:+.2f}%")
    print(f"total resistance: reference {ref_res / 1e3:.1f} kohm, candidate {new_res / 1e3:.1f} kohm, "
          f"difference {res_pct:+.2f}%")
    if ratios:
        print(f"median net capacitance ratio (nets over 0.1 fF): {statistics.median(ratios):.4f}")
    if only_ref or only_new:
        print("FAIL: the files hold different nets")
        return 1
    if args.max_cap_pct is not None:
        if abs(cap_pct) > args.max_cap_pct:
            print(f"FAIL: total capacitance differs by {cap_pct:+.2f}%, more than {args.max_cap_pct}%")
            return 1
        print(f"PASS: total capacitance within {args.max_cap_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
