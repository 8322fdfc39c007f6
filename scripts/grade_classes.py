#!/usr/bin/env python3
# ============================================================================
# grade_classes.py : sign-off's failing endpoints by class
# ============================================================================
"""Sorts the endpoint slacks of one sign-off timing run (sta.tsv) into the
classes that flow/grade_paths.tcl gives the same endpoints, and prints the
count, WNS and TNS of each class with the worst endpoints of the run."""

import argparse
import sys
from collections import defaultdict


PORT_GROUPS = [
    ("fab_", "fabric"),
    ("mc_req_", "MC request"),
    ("mc_rsp_", "MC data"),
    ("cfg_", "configuration"),
    ("rst_n", "reset"),
    ("scan_", "scan"),
    ("dsp_", "dispatch"),
    ("ret_", "return"),
]


def read_classes(path):
    classes = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line")
            classes[fields[3]] = fields[1]
    return classes


def read_slacks(path, check):
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: unparsed slack row: {line.strip()}")
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
            rows.append((slack, kind, endpoint, startpoint))
    if not rows:
        sys.exit(f"{path}: no {check} slack rows")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--ends", help="endpoint classes written by flow/grade_paths.tcl")
    parser.add_argument("--check", choices=["max", "min"], default="max")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--title", default="")
    parser.add_argument("--ports", action="store_true", help="least slack of each port group")
    args = parser.parse_args()

    rows = read_slacks(args.tsv, args.check)
    failing = [row for row in rows if row[0] < 0.0]
    check = "setup" if args.check == "max" else "hold"
    if args.title:
        print(args.title)
    print(f"{len(rows)} endpoints with a {check} check, {len(failing)} failing")

    if args.ends:
        classes = read_classes(args.ends)
        slack_of = {endpoint: slack for slack, kind, endpoint, startpoint in rows}
        missing = [endpoint for slack, kind, endpoint, startpoint in failing if endpoint not in classes]
        if missing:
            sys.exit(f"{len(missing)} failing endpoints have no class, first {missing[0]}: widen CLASS_MARGIN")
        totals = {}
        for endpoint, name in classes.items():
            if endpoint not in slack_of:
                continue
            slack = slack_of[endpoint]
            total = totals.setdefault(name, [0, 0.0, 0.0, slack])
            total[3] = min(total[3], slack)
            if slack < 0.0:
                total[0] += 1
                total[1] = min(total[1], slack)
                total[2] += slack
        print()
        print("classes of the endpoints within the listing's margin; worst is the least slack of the class")
        print(f"{'class':34} {'failing':>7} {'WNS (ps)':>9} {'TNS (ps)':>10} {'worst (ps)':>10}")
        for name, (count, wns, tns, worst) in sorted(totals.items(), key=lambda item: item[1][3]):
            print(f"{name:34} {count:7d} {wns:9.1f} {tns:10.1f} {worst:10.1f}")

    if args.ports:
        groups = {}
        for slack, kind, endpoint, startpoint in rows:
            port = startpoint if "/" not in startpoint else endpoint if "/" not in endpoint else None
            if port is None:
                continue
            side = "in" if port == startpoint else "out"
            group = next((name for prefix, name in PORT_GROUPS if port.startswith(prefix)), "other")
            key = f"{group} {side}"
            worst = groups.get(key)
            if worst is None or slack < worst[0]:
                groups[key] = (slack, startpoint, endpoint)
        print()
        print(f"{'port group':24} {check + ' (ps)':>11}  worst path")
        for key, (slack, startpoint, endpoint) in sorted(groups.items(), key=lambda item: item[1][0]):
            print(f"{key:24} {slack:11.1f}  {startpoint} -> {endpoint}")

    print()
    print(f"worst {args.worst} endpoints, slack in ps")
    for slack, kind, endpoint, startpoint in rows[: args.worst]:
        print(f"{slack:8.1f}  {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
