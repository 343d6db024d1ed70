#!/usr/bin/env python3
"""Flat timing and clock latency tables."""

import argparse
import csv
import sys
from pathlib import Path

LEVEL_CLASSES = ("top to partition", "partition to top", "partition to partition")


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    figures, unmeasured = {}, []
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name == "unmeasured":
            unmeasured.append(value)
        else:
            figures[name] = value
    return figures, unmeasured


def crossing_class(source, target):
    if source == "top":
        return LEVEL_CLASSES[0]
    if target == "top":
        return LEVEL_CLASSES[1]
    return LEVEL_CLASSES[2]


def grid(header, rows):
    """A reStructuredText grid table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    text = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        text += [line(row), rule]
    return "\n".join(text)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def period_text(period):
    return "" if period is None else f" at a core period of {period:g} ps"


def spread_text(entry):
    if entry is None:
        return "-"
    return f"{entry['mean']:.1f} ({entry['min']:.1f} to {entry['max']:.1f})"


class Run:
    """The flat reports of every corner, and what is missing from them."""

    def __init__(self, folder, corners):
        self.folder = folder
        self.corners = corners
        self.missing = []
        self.summary, self.crossings, self.insertion = {}, {}, {}
        for corner in corners:
            summary = folder / f"flat_{corner}_summary.txt"
            if not summary.is_file():
                self.missing.append(f"{summary} is missing: the {corner} session did not finish")
                continue
            figures, unmeasured = read_summary(summary)
            self.summary[corner] = figures
            self.missing += [f"{corner}: {item}" for item in unmeasured]
            for name, attribute in (("crossings", self.crossings), ("insertion", self.insertion)):
                path = folder / f"flat_{corner}_{name}.tsv"
                if path.is_file():
                    attribute[corner] = read_tsv(path)
                else:
                    self.missing.append(f"{path} is missing")

    def figure(self, corner, name):
        value = self.summary.get(corner, {}).get(name)
        if value is None:
            self.missing.append(f"{corner}: no {name} in the summary")
            return None
        return float(value)

    def worst_crossing(self, corner, side, test):
        rows = [row for row in self.crossings.get(corner, []) if row["side"] == side and test(row)]
        if not rows:
            return None
        return min(rows, key=lambda row: float(row["slack_ps"]))


def check_slack(arguments):
    run = Run(arguments.folder, arguments.corners)
    header = ["Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"]
    rows, misses = [], []
    for corner in arguments.corners:
        values = [run.figure(corner, name) for name in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")]
        rows.append([corner] + [ps(value) for value in values])
        for label, value in (("setup", values[0]), ("hold", values[2])):
            if value is not None and value < 0:
                misses.append(f"{corner} {label} WNS {value:.1f} ps")

    crossing_header = ["Corner", "Check", "Boundary", "Worst slack", "Startpoint", "Endpoint"]
    crossing_rows = []
    for corner in arguments.corners:
        for side, check in (("max", "setup"), ("min", "hold")):
            for kind in LEVEL_CLASSES:
                worst = run.worst_crossing(corner, side, lambda row: crossing_class(row["from"], row["to"]) == kind)
                if worst is None:
                    crossing_rows.append([corner, check, kind, "no path", "", ""])
                    continue
                crossing_rows.append([corner, check, kind, worst["slack_ps"], worst["startpoint"], worst["endpoint"]])

    with open(arguments.folder / "flat_timing.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(["corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"])
        writer.writerows(rows)
    notes = []
    for corner in arguments.corners:
        reference = run.figure(corner, "port_reference_mean_ps")
        own = [row for row in run.insertion.get(corner, []) if row["level"] == "top" and row["kind"] == "flops"]
        if reference is not None and own:
            notes.append(f"At the {corner} corner the port delays count from {reference:.1f} ps, the mean arrival "
                         f"over every register of the hierarchy, where the top's own flops average "
                         f"{float(own[0]['mean_ps']):.1f} ps.")
        warnings = run.figure(corner, "constraint_warnings")
        if warnings:
            notes.append(f"At the {corner} corner the constraint check gave {warnings:.0f} warnings "
                         f"(flat_{corner}_check_setup.rpt).")
    text = ["Flat timing across the hierarchy", "=" * 32, "",
            f"Slack in ps{period_text(arguments.period)}, with every level's extracted parasitics and the top's "
            "functional constraints. "
            "The SRAM arcs come from typical views, so the slack is an estimate on paths through them.", "",
            grid(header, rows), "", " ".join(notes), "", "Worst paths across a boundary", "-" * 29, "",
            grid(crossing_header, crossing_rows)]
    verdict = finish(text, misses, run.missing, "flat timing")
    (arguments.folder / "flat_timing.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text[3:]))
    return verdict


def check_latency(arguments):
    run = Run(arguments.folder, arguments.corners)
    budgets = {}
    if arguments.budget.is_file():
        budgets = {row["instance"]: row for row in read_tsv(arguments.budget)}
    else:
        run.missing.append(f"the budget file {arguments.budget} is missing")

    # Insertion by level and kind at each corner
    measured = {}
    for corner, rows in run.insertion.items():
        for row in rows:
            entry = {name: float(row[f"{name}_ps"]) for name in ("mean", "min", "max", "early_min", "late_max")}
            entry.update(count=int(row["count"]), min_pin=row["min_pin"], max_pin=row["max_pin"], cell=row["cell"])
            measured[(row["level"], row["kind"], corner)] = entry
    levels = list(dict.fromkeys(level for level, _, _ in measured))
    if not levels:
        run.missing.append("no insertion was measured")
    for instance in budgets:
        if instance not in levels:
            run.missing.append(f"{instance} has a budget and no measured insertion")

    slow = arguments.corners[0]
    header = ["Instance", "Corner", "Port budget", "Port arrival", "Internal budget", "Internal", "Flops",
              "SRAM pins (e)", "Flop mean less target", "Cross-boundary setup", "Cross-boundary hold"]
    rows, records = [], []
    for level in levels:
        budget = budgets.get(level)
        if budget is None:
            run.missing.append(f"no budget for {level} in {arguments.budget}")
            port_budget = internal = target = None
        else:
            port_budget = float(budget["port_budget_ps"])
            internal = float(budget["internal_insertion_ps"])
            target = internal + port_budget
        record = {"instance": level, "cell": measured.get((level, "flops", slow), {}).get("cell", ""),
                  "port_budget_ps": port_budget, "internal_budget_ps": internal, "arrival_target_ps": target}
        for corner in arguments.corners:
            port = measured.get((level, "port", corner))
            flops = measured.get((level, "flops", corner))
            record[f"port_arrival_{corner}_ps"] = port["mean"] if port else None
            record[f"internal_{corner}_ps"] = flops["mean"] - port["mean"] if port and flops else None
            for kind in ("flops", "macros"):
                entry = measured.get((level, kind, corner))
                for name in ("count", "mean", "min", "max"):
                    record[f"{kind}_{corner}_{name}"] = entry[name] if entry else None
            for side, check in (("min", "hold"), ("max", "setup")):
                worst = run.worst_crossing(corner, side, lambda row: level in (row["from"], row["to"]))
                record[f"cross_{check}_{corner}_ps"] = float(worst["slack_ps"]) if worst else None
            if record[f"cross_hold_{corner}_ps"] is None:
                run.missing.append(f"{corner}: no path crosses the boundary of {level}")
            if corner == slow:
                known = flops is not None and target is not None
                record["flop_mean_less_target_ps"] = flops["mean"] - target if known else None
            at_slow = corner == slow
            if level == "top":
                budget_text = f"{ps(target)} at its flops" if at_slow else "-"
            else:
                budget_text = ps(port_budget) if at_slow else "-"
            rows.append([level, corner, budget_text, ps(record[f"port_arrival_{corner}_ps"]),
                         ps(internal) if at_slow and level != "top" else "-", ps(record[f"internal_{corner}_ps"]),
                         spread_text(flops), spread_text(measured.get((level, "macros", corner))),
                         ps(record["flop_mean_less_target_ps"]) if at_slow else "-",
                         ps(record[f"cross_setup_{corner}_ps"]), ps(record[f"cross_hold_{corner}_ps"])])
        records.append(record)

    # Insertion and skew over every flop and SRAM clock pin of the hierarchy
    misses, hierarchy = [], []
    for corner in arguments.corners:
        entries = [entry for (level, kind, where), entry in measured.items() if where == corner and kind != "port"]
        if not entries:
            run.missing.append(f"{corner}: no flop or SRAM clock pin was measured")
            continue
        latest = max(entries, key=lambda entry: entry["max"])
        earliest = min(entries, key=lambda entry: entry["min"])
        skew = latest["max"] - earliest["min"]
        hierarchy.append([corner, f"{latest['max']:.1f}", latest["max_pin"], f"{earliest['min']:.1f}",
                          earliest["min_pin"], f"{skew:.1f}"])
        records.append({"instance": f"hierarchy_{corner}", "insertion_max_ps": latest["max"],
                        "insertion_min_ps": earliest["min"], "skew_ps": skew,
                        "late_max_ps": max(entry["late_max"] for entry in entries),
                        "early_min_ps": min(entry["early_min"] for entry in entries)})
        print(f"{corner}: insertion {earliest['min']:.1f} to {latest['max']:.1f} ps, skew {skew:.1f} ps")
        if latest["max"] > arguments.insertion_limit:
            misses.append(f"{corner} insertion {latest['max']:.1f} ps at {latest['max_pin']} "
                          f"over {arguments.insertion_limit:g} ps")
        if skew > arguments.skew_limit:
            misses.append(f"{corner} skew {skew:.1f} ps over {arguments.skew_limit:g} ps")

    columns = list(dict.fromkeys(name for record in records for name in record))
    with open(arguments.folder / "latency_table.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(columns)
        for record in records:
            writer.writerow(["" if record.get(name) is None else
                             (f"{record[name]:.1f}" if isinstance(record[name], float) else record[name])
                             for name in columns])

    text = ["Clock latency by instance", "=" * 25, "",
            "Clock arrivals in ps from the clk root, midway between early and late, as mean (min to max). "
            "Port budgets come from the top's tree, and every flop aims at the arrival target. "
            "Columns marked (e) are estimates, because the SRAM views are typical only."
            + ("" if arguments.period is None else f" The cross-boundary slack is{period_text(arguments.period)}."), "",
            grid(header, rows), "", "Whole hierarchy", "-" * 15, "",
            f"Every flop and SRAM clock pin (e), against {arguments.insertion_limit:g} ps of insertion and "
            f"{arguments.skew_limit:g} ps of skew.", "",
            grid(["Corner", "Most insertion", "At", "Least insertion", "At", "Skew"], hierarchy)]
    verdict = finish(text, misses, run.missing, "latency table")
    (arguments.folder / "latency_table.rst").write_text("\n".join(text) + "\n")
    if arguments.report:
        header = [f".. Generated by flow/timing_tables.py (make clock-report) from {arguments.folder}. "
                  "Do not edit: the next run of the report writes it again.", ""]
        arguments.report.write_text("\n".join(header + text) + "\n")
        print(f"clock report written to {arguments.report}")
    print("\n".join(text[3:]))
    return verdict


def finish(text, misses, missing, name):
    text += [""]
    for miss in misses:
        text.append(f"- Missed: {miss}")
    for item in missing:
        text.append(f"- Not measured: {item}")
    verdict = "FAIL" if misses or missing else "PASS"
    text += ["", f"{name.upper()} {verdict}"]
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=("slack", "latency"))
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--period", type=float, help="core period of the constraints, in ps")
    parser.add_argument("--budget", type=Path)
    parser.add_argument("--insertion-limit", type=float)
    parser.add_argument("--skew-limit", type=float)
    parser.add_argument("--report", type=Path, help="copy of the latency table to keep, with its generator named")
    arguments = parser.parse_args()
    if arguments.table == "slack":
        return check_slack(arguments)
    if None in (arguments.budget, arguments.insertion_limit, arguments.skew_limit):
        parser.error("the latency table needs --budget, --insertion-limit and --skew-limit")
    return check_latency(arguments)


if __name__ == "__main__":
    sys.exit(main())
