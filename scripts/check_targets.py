#!/usr/bin/env python3
# ============================================================================
# check_targets.py : layout targets outside the sign-off checks
# ============================================================================

import argparse
import contextlib
import io
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = 2.0
LEVELS = ("rfd_decode", "rfd_top")

# Taps, fillers and decaps are physical only and count as no cell
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def by_level(pairs):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        found[level] = path
    return found


def masters(def_path):
    text = pathlib.Path(def_path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("%s has no COMPONENTS section" % def_path)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def floorplan(def_path, settings_path, lef_dir, lefs):
    """Utilization, channels and outline are held by the floorplan check,
    whose verdict is taken whole. It reads the placed DEF, because fill
    cells in a final DEF would count as utilization."""
    settings = check_floorplan.read_settings(settings_path)
    sizes = check_floorplan.read_sizes(lef_dir, lefs)
    design = check_floorplan.read_def(def_path)
    with contextlib.redirect_stdout(io.StringIO()):
        failures, utilization = check_floorplan.check(design, settings, sizes, "placed")

    figures = ["utilization %.1f%%" % (100 * utilization)]
    die = design["die"]
    if "partition_master" in settings:
        figures.append("die %.2f x %.2f um (%.3f:1)" % (
            die[2] - die[0], die[3] - die[1], (die[2] - die[0]) / (die[3] - die[1])))
        boxes = {name: check_floorplan.box_of(component, sizes)
                 for name, component in design["components"].items()
                 if component["master"] == settings["partition_master"][0] and component["placed"]}
        for upper, lower in (("u_decode0", "u_decode1"), ("u_decode2", "u_decode3")):
            if upper in boxes and lower in boxes:
                figures.append("channel %s-%s %.2f um" % (upper, lower, boxes[upper][1] - boxes[lower][3]))
    return failures, ", ".join(figures)


def slvt_share(def_path):
    cells = [master for master in masters(def_path)
             if STANDARD_CELL.search(master) and not PHYSICAL_CELL.match(master)]
    if not cells:
        raise ValueError("%s holds no standard cells" % def_path)
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt, len(cells), 100.0 * slvt / len(cells)


def ir_drop(report_path):
    """The figure of a whole sign-off run, or the reason it can't be used."""
    path = pathlib.Path(report_path)
    if not path.exists():
        return None, "no %s" % report_path
    report = json.loads(path.read_text())
    if report.get("early"):
        return None, "%s is from an early run" % report_path
    if "ir" in report.get("not_run", []):
        return None, "the ir check was not run in %s" % report_path
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        return None, "%s gives no ir_drop_pct" % report_path
    return float(figure), None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", action="append", default=[], help="LEVEL=placed DEF, for the floorplan")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=final or placed DEF")
    parser.add_argument("--settings", action="append", default=[], help="LEVEL=settings.tcl")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json")
    parser.add_argument("--lef-dir")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", default="floorplan,slvt,ir")
    parser.add_argument("--levels", default=",".join(LEVELS), help="levels of the floorplan and SLVT items")
    arguments = parser.parse_args()

    placed, defs = by_level(arguments.placed), by_level(arguments.defs)
    settings, reports = by_level(arguments.settings), by_level(arguments.report)
    items = arguments.only.split(",")
    results = []

    for level in arguments.levels.split(","):
        if "floorplan" in items:
            if level not in placed or level not in settings or not arguments.lef_dir:
                results.append((False, "floorplan %s: not run, no placed DEF, settings or LEF folder" % level))
            else:
                failures, figures = floorplan(placed[level], settings[level], arguments.lef_dir, arguments.lef)
                results.append((not failures, "floorplan %s: %s" % (level, figures)))
                results.extend((False, "floorplan %s: %s" % (level, failure)) for failure in failures)

        if "slvt" in items:
            if level not in defs:
                results.append((False, "slvt %s: not run, no DEF" % level))
            else:
                slvt, cells, share = slvt_share(defs[level])
                results.append((share <= SLVT_LIMIT_PCT, "slvt %s: %d of %d cells, %.1f%% (at most %.0f%%)" % (
                    level, slvt, cells, share, SLVT_LIMIT_PCT)))

    if "ir" in items:
        drops, reasons = {}, []
        for level in LEVELS:
            drops[level], reason = ir_drop(reports.get(level, "build/signoff/%s/report.json" % level))
            if reason:
                reasons.append(reason)
        if reasons:
            results.append((False, "ir: not run, %s" % "; ".join(reasons)))
        else:
            total = sum(drops.values())
            results.append((total <= IR_LIMIT_PCT, "ir: %s, sum %.2f%% (at most %.1f%%)" % (
                ", ".join("%s %.2f%%" % (level, drops[level]) for level in LEVELS), total, IR_LIMIT_PCT)))

    for passed, text in results:
        print("%s %s" % ("PASS" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("targets: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
