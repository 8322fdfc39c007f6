#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : budgeted against flat slack per partition port
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

INSTANCES = ["u_decode0", "u_decode1", "u_decode2", "u_decode3"]


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"FAIL missing slack table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL empty slack table {path}")
    for row in rows:
        for side in ("setup_ps", "hold_ps"):
            row[side] = float(row[side]) if row[side] else None
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def cell(value, width=9):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def difference(flat, budget):
    return flat - budget if flat is not None and budget is not None else None


def check_corner(folder, corner):
    flat = read_table(folder / "flat.tsv")
    budget = read_table(folder / "partition.tsv")
    faults = []

    # Same ports in every copy and in the partition run
    ports = [row["port"] for row in budget]
    for instance in INSTANCES:
        seen = [row["port"] for row in flat if row["instance"] == instance]
        if sorted(seen) != sorted(ports):
            faults.append((float("-inf"), f"{instance}: {len(seen)} port pins measured, the partition has {len(ports)}"))

    for row in flat + budget:
        if row["state"] == "untimed":
            faults.append((float("-inf"), f"{row['instance']}/{row['port']}: loaded but untimed"))
    for row in flat:
        for side, label in (("setup_ps", "setup"), ("hold_ps", "hold")):
            if row[side] is not None and row[side] < 0:
                faults.append((row[side], f"{row['instance']}/{row['port']}: {label} slack {row[side]:.1f} ps"))

    # Per bit: budgeted slack, worst flat slack over the four copies
    by_port = {}
    for row in budget:
        by_port[row["port"]] = {"budget": row, "flat": []}
    for row in flat:
        if row["port"] in by_port:
            by_port[row["port"]]["flat"].append(row)

    lines = ["port\tdirection\tbudget_setup_ps\tflat_setup_ps\tsetup_difference_ps"
             "\tbudget_hold_ps\tflat_hold_ps\thold_difference_ps\tworst_setup_instance\tworst_hold_instance"]
    groups = {}
    for port, entry in by_port.items():
        base = entry["budget"]
        flat_setup = worst(row["setup_ps"] for row in entry["flat"])
        flat_hold = worst(row["hold_ps"] for row in entry["flat"])
        setup_owner = next((row["instance"] for row in entry["flat"] if row["setup_ps"] == flat_setup), "")
        hold_owner = next((row["instance"] for row in entry["flat"] if row["hold_ps"] == flat_hold), "")
        record = [base["setup_ps"], flat_setup, difference(flat_setup, base["setup_ps"]),
                  base["hold_ps"], flat_hold, difference(flat_hold, base["hold_ps"])]
        lines.append("\t".join([port, base["direction"]]
                               + ["" if value is None else f"{value:.1f}" for value in record]
                               + [setup_owner if flat_setup is not None else "",
                                  hold_owner if flat_hold is not None else ""]))
        group = groups.setdefault(group_of(port), {"bits": 0, "states": set(), "budget_setup": [], "flat_setup": [],
                                                   "setup_difference": [], "budget_hold": [], "flat_hold": [],
                                                   "hold_difference": []})
        group["bits"] += 1
        group["states"].add(base["state"])
        group["states"].update(row["state"] for row in entry["flat"])
        for key, value in zip(("budget_setup", "flat_setup", "setup_difference",
                               "budget_hold", "flat_hold", "hold_difference"), record):
            group[key].append(value)
    (folder / "table.tsv").write_text("\n".join(lines) + "\n")

    # Per port group: the worst bit of each column
    report = [f"Corner {corner}: slack in ps, flat = worst of the four copies, difference = flat - budgeted", ""]
    report.append(f"{'port':<14}{'bits':>5}{'budget':>9}{'flat':>9}{'diff':>9}"
                  f"{'budget':>9}{'flat':>9}{'diff':>9}  notes")
    report.append(f"{'':<19}{'--------- setup ---------':>27}{'---------- hold ---------':>27}")
    for name, group in groups.items():
        notes = sorted(group["states"] - {"timed"})
        report.append(f"{name:<14}{group['bits']:>5}"
                      + "".join(cell(worst(group[key])) for key in
                                ("budget_setup", "flat_setup", "setup_difference",
                                 "budget_hold", "flat_hold", "hold_difference"))
                      + ("  " + ", ".join(notes) if notes else ""))

    # Per copy and port group
    report += ["", f"{'instance':<11}{'port':<14}{'setup':>9}{'hold':>9}"]
    for instance in INSTANCES:
        rows = [row for row in flat if row["instance"] == instance]
        for name in groups:
            members = [row for row in rows if group_of(row["port"]) == name]
            report.append(f"{instance:<11}{name:<14}{cell(worst(row['setup_ps'] for row in members))}"
                          f"{cell(worst(row['hold_ps'] for row in members))}")
    return report, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    text, faults = [], []
    for corner in arguments.corners:
        report, corner_faults = check_corner(arguments.build / corner, corner)
        text += report + [""]
        faults += [(slack, f"{corner}: {fault}") for slack, fault in corner_faults]

    # Worst first; the file gets every fault, the terminal the first 40
    faults.sort(key=lambda fault: fault[0])
    lines = [f"FAIL {message}" for _, message in faults]
    verdict = (f"flat timing: {'FAIL' if faults else 'PASS'} at {' and '.join(arguments.corners)}, "
               f"{len(faults)} faults")
    shown = lines[:40] + ([f"FAIL and {len(lines) - 40} more"] if len(lines) > 40 else [])
    print("\n".join(text + shown + [verdict]))
    if arguments.output:
        arguments.output.write_text("\n".join(text + lines + [verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
