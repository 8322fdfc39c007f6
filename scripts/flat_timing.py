#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : budgeted against flat slack per partition port
# ============================================================================

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

INSTANCES = ["u_decode0", "u_decode1", "u_decode2", "u_decode3"]
MODE_NAMES = {"func": "functional", "shift": "shift"}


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


def timed_pins(folder, scope, modes):
    """(instance, port) of the pins timed in shift mode, if that mode was run"""
    if "shift" not in modes:
        return set()
    return {(row["instance"], row["port"]) for row in read_table(folder / f"{scope}.shift.tsv")
            if row["state"] == "timed"}


def check_corner(folder, corner, mode, modes):
    flat = read_table(folder / f"flat.{mode}.tsv")
    budget = read_table(folder / f"partition.{mode}.tsv")
    faults = []

    # Same ports in every copy and in the partition run
    ports = [row["port"] for row in budget]
    for instance in INSTANCES:
        seen = [row["port"] for row in flat if row["instance"] == instance]
        if sorted(seen) != sorted(ports):
            faults.append((float("-inf"), f"{instance}: {len(seen)} port pins measured, the partition has {len(ports)}"))

    # A pin that the SDC declares false in functional mode passes only if
    # shift mode times it. Shift mode must time every pin it measures.
    for scope, rows in (("flat", flat), ("partition", budget)):
        shift_timed = timed_pins(folder, scope, modes) if mode == "func" else set()
        for row in rows:
            label = f"{row['instance']}/{row['port']}"
            if row["state"] == "untimed":
                faults.append((float("-inf"), f"{label}: loaded but untimed"))
            elif row["state"] == "false" and (row["instance"], row["port"]) not in shift_timed:
                faults.append((float("-inf"), f"{label}: false in functional mode and not timed in shift mode"))
            elif mode == "shift" and row["state"] != "timed":
                faults.append((float("-inf"), f"{label}: {row['state']} in shift mode"))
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
        # Every bit's flat slack must reach its budgeted slack, with no
        # tolerance, or the budget misstates the layout
        for label, gap, owner_side in (("setup", record[2], "setup_ps"), ("hold", record[5], "hold_ps")):
            if gap is not None and gap < 0:
                owner = next((row["instance"] for row in entry["flat"]
                              if row[owner_side] == (flat_setup if label == "setup" else flat_hold)), "")
                faults.append((gap, f"{owner}/{port}: flat {label} slack {record[1 if label == 'setup' else 4]:.1f} ps "
                                    f"under the budgeted {record[0 if label == 'setup' else 3]:.1f} ps"))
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
    (folder / f"table.{mode}.tsv").write_text("\n".join(lines) + "\n")

    # Per port group: the worst bit of each column
    report = [f"Corner {corner}, {MODE_NAMES[mode]} mode: slack in ps, flat = worst of the four copies,",
              "difference = flat - budgeted", ""]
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


# ----------------------------------------------------------------------------
# Budgeted against flat, split by side of the pin
# ----------------------------------------------------------------------------

NUMBER = re.compile(r"-?\d+(?:\.\d+)?$")
CHECK_LINES = ("library setup time", "library hold time", "output external delay")


def report_lines(block):
    """(delay, time, pin, text) for each line of a path that carries a time"""
    lines = []
    for line in block:
        tokens = line.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if not numbers:
            continue
        marked = bool(tokens) and tokens[0] in ("^", "v")
        text = " ".join(tokens[1:] if marked else tokens)
        pin = tokens[1] if marked and text != "input external delay" else None
        lines.append((numbers[-2] if len(numbers) > 1 else None, numbers[-1], pin, text))
    return lines


def read_paths(folder, session):
    """Clock pins and report lines of each class path, by (class, side)"""
    table = folder / f"{session}.classes.tsv"
    report = folder / f"{session}.classes.rpt"
    for path in (table, report):
        if not path.is_file() or path.stat().st_size == 0:
            raise SystemExit(f"FAIL missing class paths {path}")
    blocks, block = {}, None
    for line in report.read_text().splitlines():
        match = re.match(r"Class (\S+), (max|min), through (\S+)$", line)
        if match:
            block = blocks.setdefault((match[1], match[2]), [])
        elif block is not None:
            block.append(line)
    paths = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["class"], row["side"])
            if key not in blocks:
                raise SystemExit(f"FAIL {report}: no path for {key[0]} {key[1]}")
            for name in ("pin_slack", "path_slack", "launch_early", "launch_late", "capture_early", "capture_late"):
                row[name] = float(row[name])
            paths[key] = (row, report_lines(blocks[key]))
    return paths


def time_of(lines, pin, where):
    times = [line[1] for line in lines if line[2] == pin]
    if len(times) != 1:
        raise ValueError(f"{pin} found {len(times)} times in the {where}")
    return times[0]


def clock_used(relative, early, late, pin):
    if abs(relative - early) > 0.015 and abs(relative - late) > 0.015:
        raise ValueError(f"clock at {pin} is {relative:.2f} ps, neither early {early:.2f} nor late {late:.2f}")


def path_figures(row, lines, scope, direction, side):
    """Slack of one path as the sum of partition, top, reference and OCV terms"""
    texts = [line[3] for line in lines]
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time")
    source, target = lines[:arrival_at], lines[arrival_at + 1:required_at]
    arrival, required = lines[arrival_at][1], lines[required_at][1]
    slack = next(line[1] for line in lines[required_at:] if line[3].startswith("slack"))
    sign = 1 if side == "max" else -1
    partition_sends = direction == "output"

    launch_edge, capture_edge = source[0][1], target[0][1]
    launch = time_of(source, row["launch_pin"], "launch clock")
    capture = time_of(target, row["capture_pin"], "capture clock")
    clock_used(launch - launch_edge, row["launch_early"], row["launch_late"], row["launch_pin"])
    clock_used(capture - capture_edge, row["capture_early"], row["capture_late"], row["capture_pin"])

    # The boundary is the port in the partition run, else the last pin of
    # the sending level
    start = [line[2] for line in source].index(row["launch_pin"]) + 1
    data = [line for line in source[start:] if line[2] is not None]
    if scope == "partition":
        boundary = time_of(data, row["pin"], "data path")
    else:
        owner = row["pin"].split("/")[0] + "/"
        sides = [line[2].startswith(owner) for line in data]
        if partition_sends not in sides[:1] or (not partition_sends) not in sides:
            raise ValueError("the path does not cross the partition pin")
        boundary = data[sides.index(not partition_sends) - 1][1]

    uncertainty = crpr = check = 0.0
    after = [line[2] for line in target].index(row["capture_pin"]) + 1
    for delay, _, pin, text in target[after:]:
        if text == "clock uncertainty":
            uncertainty += delay
        elif text == "clock reconvergence pessimism":
            crpr += delay
        elif text in CHECK_LINES:
            check += delay
        else:
            raise ValueError(f"unexpected line in the required time: {text}")
    if abs(capture + uncertainty + crpr + check - required) > 0.02 or abs(sign * (required - arrival) - slack) > 0.02:
        raise ValueError("required time or slack does not add up")
    if abs(slack - row["path_slack"]) > 0.02:
        raise ValueError(f"report reads {slack:.2f} ps, the path search {row['path_slack']:.2f} ps")

    send, receive = boundary - launch, arrival - boundary
    partition_use, top_use = (send, receive - check) if partition_sends else (receive - check, send)
    launch_mid = (row["launch_early"] + row["launch_late"]) / 2
    capture_mid = (row["capture_early"] + row["capture_late"]) / 2
    figures = {
        "slack": slack,
        "pin_slack": row["pin_slack"],
        "pin": row["pin"],
        "launch": launch - launch_edge,
        "capture": capture - capture_edge,
        "skew": capture_mid - launch_mid,
        "crpr": crpr,
        "partition_use": partition_use,
        "top_use": top_use,
        "partition": -sign * partition_use,
        "top": -sign * top_use,
        "reference": sign * (capture_edge + capture_mid - launch_edge - launch_mid + uncertainty),
        "ocv": sign * (capture - capture_edge - capture_mid - (launch - launch_edge - launch_mid) + crpr),
    }
    total = sum(figures[key] for key in ("partition", "top", "reference", "ocv"))
    if abs(total - slack) > 0.05:
        raise ValueError(f"terms add up to {total:.2f} ps, the slack is {slack:.2f} ps")
    return figures


def explain_corner(folder, corner, mode):
    budget_rows = read_table(folder / f"partition.{mode}.tsv")
    directions = {group_of(row["port"]): row["direction"] for row in budget_rows}
    states = {}
    for row in read_table(folder / f"flat.{mode}.tsv"):
        states.setdefault(group_of(row["port"]), set()).add(row["state"])
    budget, flat = read_paths(folder, f"partition.{mode}"), read_paths(folder, f"flat.{mode}")
    faults, rows, skipped = [], [], []
    for key in budget:
        if key not in flat and states.get(key[0]) == {"false"}:
            if key[0] not in skipped:
                skipped.append(key[0])
            continue
        if key not in flat:
            faults.append(f"{key[0]}: {key[1]} path in the partition run only")
            continue
        try:
            rows.append((key, path_figures(*budget[key], "partition", directions[key[0]], key[1]),
                         path_figures(*flat[key], "flat", directions[key[0]], key[1])))
        except ValueError as error:
            faults.append(f"{key[0]} {key[1]}: {error}")
            continue
        if rows[-1][2]["slack"] < 0:
            faults.append(f"{rows[-1][2]['pin']}: {'setup' if key[1] == 'max' else 'hold'} slack "
                          f"{rows[-1][2]['slack']:.1f} ps by path search")

    terms = ("partition", "top", "reference", "ocv")
    report = [f"Corner {corner}, {MODE_NAMES[mode]} mode: slack in ps of the worst path of each class,",
              "difference = flat - budgeted, split into the partition's part, the top's part, the reference",
              "clock and OCV", ""]
    report.append(f"{'class':<13}{'side':<7}{'budget':>8}{'flat':>8}{'diff':>8}"
                  f"{'part':>8}{'top':>8}{'ref':>8}{'ocv':>8}  flat path through")
    for (name, side), base, whole in rows:
        report.append(f"{name:<13}{'setup' if side == 'max' else 'hold':<7}{base['slack']:>8.1f}{whole['slack']:>8.1f}"
                      f"{whole['slack'] - base['slack']:>8.1f}"
                      + "".join(f"{whole[term] - base[term]:>8.1f}" for term in terms)
                      + f"  {whole['pin']}"
                      + "".join(f", {run} pins read {figures['pin_slack']:.1f}" for run, figures
                                in (("budget", base), ("flat", whole))
                                if abs(figures["pin_slack"] - figures["slack"]) > 0.05))

    report += [f"{name:<13}false in the flat run, no path to split" for name in skipped]
    report += ["", f"Corner {corner}, {MODE_NAMES[mode]} mode: the two sides of each path in ps. Clock times count from their edge, skew is the",
               "mean arrival at capture less that at launch, ocv the pessimism of the derates on both clocks",
               "and crpr the part of it given back on their shared path.", ""]
    report.append(f"{'class':<13}{'side':<7}{'run':<8}{'launch':>8}{'capture':>8}{'skew':>8}{'ocv':>8}"
                  f"{'crpr':>8}{'part':>8}{'top':>8}{'slack':>8}")
    for (name, side), base, whole in rows:
        for run, figures in (("budget", base), ("flat", whole)):
            ocv_cost = -(figures["ocv"] - figures["crpr"] * (1 if side == "max" else -1))
            report.append(f"{name:<13}{'setup' if side == 'max' else 'hold':<7}{run:<8}"
                          + "".join(f"{figures[key]:>8.1f}" for key in ("launch", "capture", "skew"))
                          + f"{ocv_cost:>8.1f}{figures['crpr']:>8.1f}"
                          + "".join(f"{figures[key]:>8.1f}" for key in ("partition_use", "top_use", "slack")))
    return report, faults


def reset_corner(folder, corner):
    table = folder / "reset.tsv"
    if not table.is_file() or table.stat().st_size == 0:
        raise SystemExit(f"FAIL missing reset paths {table}")
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"FAIL empty reset table {table}")
    kind = "register"
    if kind not in rows[0]:
        raise SystemExit(f"FAIL reset table {table} has no register column")
    target = "each register that it reaches"
    width = max(16, max(len(row[kind]) for row in rows) + 2)
    report = [f"Corner {corner}: flat slack in ps from rst_n to {target} of the top", "",
              f"{kind:<{width}}{'setup':>9}{'hold':>9}"]
    for row in rows:
        setup, hold = float(row["setup_ps"]), float(row["hold_ps"])
        notes = [label for label, value in (("setup", setup), ("hold", hold)) if value < 0]
        report.append(f"{row[kind]:<{width}}{setup:>9.1f}{hold:>9.1f}"
                      + (f"  {' and '.join(notes)} violated" if notes else ""))
    return report


def fingerprint(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return f"{path}  sha256 {digest.hexdigest()[:16]}"


def header(title, layouts):
    return [f"{title}, written by scripts/flat_timing.py", "(make flat-timing) from the layouts below", ""] \
        + layouts + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", choices=sorted(MODE_NAMES), required=True)
    parser.add_argument("--output", type=Path)
    parser.add_argument("--budget-output", type=Path)
    parser.add_argument("--layout", type=Path, nargs="*", default=[])
    arguments = parser.parse_args()
    layouts = [fingerprint(path) for path in arguments.layout]

    text, faults = {}, []
    for corner in arguments.corners:
        text[corner] = []
        for mode in arguments.modes:
            report, corner_faults = check_corner(arguments.build / corner, corner, mode, arguments.modes)
            text[corner] += report + [""]
            faults += [(slack, corner, f"{corner} {mode}: {fault}") for slack, fault in corner_faults]

    # Path terms of each class and the reset paths, into a file of their own
    if arguments.budget_output:
        explained = header("Budgeted against flat slack of the partition ports", layouts)
        for corner in arguments.corners:
            for mode in arguments.modes:
                report, corner_faults = explain_corner(arguments.build / corner, corner, mode)
                explained += report + [""]
                if mode == "func":
                    explained += reset_corner(arguments.build / corner, corner) + [""]
                faults += [(float("-inf"), corner, f"{corner} {mode}: {fault}") for fault in corner_faults]
        arguments.budget_output.write_text("\n".join(explained))

    # Worst first; the files get every fault, the terminal the first 40
    faults.sort(key=lambda fault: fault[0])
    lines = [f"FAIL {message}" for _, _, message in faults]
    verdict = (f"flat timing: {'FAIL' if faults else 'PASS'} at {' and '.join(arguments.corners)}, "
               f"{' and '.join(MODE_NAMES[mode] for mode in arguments.modes)} mode, {len(faults)} faults")
    every = [line for corner in arguments.corners for line in text[corner]]
    shown = lines[:40] + ([f"FAIL and {len(lines) - 40} more"] if len(lines) > 40 else [])
    print("\n".join(every + shown + [verdict]))

    # The whole verdict, and one file a corner beside it
    if arguments.output:
        arguments.output.write_text("\n".join(header("Flat timing of the partition ports", layouts)
                                               + every + lines + [verdict]) + "\n")
        for corner in arguments.corners:
            own = [f"FAIL {message}" for _, owner, message in faults if owner == corner]
            path = arguments.output.with_name(f"{arguments.output.stem}_{corner}{arguments.output.suffix}")
            path.write_text("\n".join(header(f"Flat timing of the partition ports at {corner}", layouts)
                                       + text[corner] + own + [verdict]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
