#!/usr/bin/env python3
# ============================================================================
# flow_checks.py : laypnr logs and reports of the flow held to its gates
# ============================================================================
"""Fails on an SDC object that matches nothing, an unconstrained endpoint,
an illegal macro, an open supply pin or a power grid with loose shapes."""

import pathlib
import re
import sys

STAGES = ["floorplan", "pdn", "scan_swap", "global_place", "scan_stitch"]


def main():
    build = pathlib.Path(sys.argv[1])
    failures = []

    for stage in STAGES:
        log = build / (stage + ".log")
        if not log.exists():
            failures.append("%s: no log" % stage)
            continue
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if re.match(r"\[WARNING STA-\d+\]", line):
                failures.append("%s: constraint warning: %s" % (stage, line))
            if line.startswith("Error") or line.startswith("[ERROR"):
                failures.append("%s: %s" % (stage, line))

    floorplan = (build / "floorplan.log").read_text(errors="replace") if (build / "floorplan.log").exists() else ""
    if not re.search(r"^macros: \d+ legal$", floorplan, re.M):
        failures.append("floorplan: macros not confirmed legal")

    pdn = (build / "pdn.log").read_text(errors="replace") if (build / "pdn.log").exists() else ""
    for net in ("VDD", "VSS"):
        if "All shapes on net %s are connected" % net not in pdn:
            failures.append("pdn: grid of %s not confirmed connected" % net)
    for stage in ("pdn", "scan_swap", "scan_stitch"):
        log = build / (stage + ".log")
        if not log.exists() or "supply pins: all connected" not in log.read_text(errors="replace"):
            failures.append("%s: supply pins not confirmed connected" % stage)

    setup = build / "reports" / "scan_stitch.setup.rpt"
    if not setup.exists():
        failures.append("scan_stitch: no check_setup report")
    elif setup.read_text().strip():
        failures.append("scan_stitch: check_setup found:\n" + setup.read_text())

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("flow checks: %d stages clean" % len(STAGES))


if __name__ == "__main__":
    main()
