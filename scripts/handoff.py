#!/usr/bin/env python3
# ============================================================================
# handoff.py : pin table, stream record and manifest of the hand-off
# ============================================================================

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Generators of the hand-off files
# ----------------------------------------------------------------------------

GENERATORS = [
    ("rfd_decode.lef",        "make {target}, flow/views.tcl in the slow session"),
    ("rfd_decode_*.lib",      "make {target}, flow/views.tcl in one session a corner"),
    ("*.v",                   "make {target}, final.v of flow/final.tcl"),
    ("*.spef",                "make {target}, scripts/handoff_spef.tcl"),
    ("*.pins.csv",            "make {target}, scripts/handoff.py pins on final.def"),
    ("*.floorplan.def",       "make {target}, floorplan.def of flow/floorplan.tcl"),
    ("*.sdc",                 "make {target}, scripts/handoff_sdc.tcl in OpenSTA"),
    ("*.gds.gz",              "make {target}, gzip -n -9 of final.gds"),
    ("*.gds.gz.sha256",       "make {target}, scripts/handoff.py record"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Pin table from a DEF
# ----------------------------------------------------------------------------

# Pin shapes turn about the pin's origin with its orientation
TURNS = {
    "N": lambda x, y: (x, y),    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),   "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}
EDGE_ORDER = ["north", "east", "south", "west"]


def read_def_pins(path):
    """Units, die box and the first shape of every signal pin."""
    units = None
    die = None
    pins = []
    text = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise SystemExit(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
    if units is None or die is None or not in_pins:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS section")

    for entry in " ".join(text).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and layer and place):
            raise SystemExit(f"{path}: pin {name} has no direction, shape or place")
        x0, y0, x1, y1 = (int(v) for v in layer.group(2, 3, 4, 5))
        dx, dy = TURNS[place.group(3)]((x0 + x1) / 2, (y0 + y1) / 2)
        x = int(place.group(1)) + dx
        y = int(place.group(2)) + dy
        pins.append((name, direction.group(1).lower(), layer.group(1), x, y))
    if not pins:
        raise SystemExit(f"{path}: no signal pins")
    return units, die, pins


def edge_of(x, y, die):
    left, bottom, right, top = die
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def pin_table(args):
    units, die, pins = read_def_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        rows.append((EDGE_ORDER.index(edge), along, name, direction, edge, layer, x / units, y / units))
    rows.sort()
    with open(args.output, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            table.writerow(list(row[2:6]) + [f"{row[6]:.3f}", f"{row[7]:.3f}"])
    counts = {edge: sum(1 for row in rows if row[4] == edge) for edge in EDGE_ORDER}
    print(f"{args.output}: {len(rows)} pins, " + ", ".join(f"{edge} {n}" for edge, n in counts.items()))


# ----------------------------------------------------------------------------
# Record of the compressed stream
# ----------------------------------------------------------------------------

def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def stream_record(args):
    gds_sum = sha256(args.gds)
    archive_sum = sha256(args.archive)
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = "clean" if not changed else f"{len(changed)} tracked files modified: " + " ".join(sorted(changed))

    # The sign-off run counts only if it judged this very stream
    verdict = "none found"
    judged = False
    if os.path.exists(args.report):
        with open(args.report) as stream:
            report = json.load(stream)
        inputs = report.get("inputs", {})
        sums = [value for key, value in inputs.items() if key.endswith(f"/{args.level}/final.gds")]
        judged = gds_sum in sums
        verdict = report.get("verdict", "unknown")
        verdict += ", on this stream" if judged else ", on another stream"

    with open(args.output, "w") as stream:
        stream.write(f"# generated by make {args.target or 'handoff-' + args.level} (scripts/handoff.py record), "
                     "check with sha256sum -c\n")
        stream.write(f"# stream    {args.gds}, {os.path.getsize(args.gds)} bytes, sha256 {gds_sum}\n")
        stream.write(f"# commit    {commit}, tree {tree}\n")
        stream.write(f"# sign-off  {args.report}: {verdict}\n")
        stream.write(f"{archive_sum}  {os.path.basename(args.archive)}\n")
    print(f"{args.output}: sign-off {verdict}")

    if args.require_pass and not (judged and verdict.startswith("PASS")):
        raise SystemExit(f"FAIL {args.gds} has no passing sign-off run ({verdict})")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def manifest(args):
    names = sorted(name for name in os.listdir(args.folder)
                   if name != "MANIFEST" and os.path.isfile(os.path.join(args.folder, name)))
    missing = sorted(set(args.expect) - set(names))
    if missing:
        raise SystemExit(f"FAIL hand-off files missing: {' '.join(missing)}")
    rows = []
    for name in names:
        generator = next((text for pattern, text in GENERATORS if fnmatch.fnmatch(name, pattern)), None)
        if generator is None:
            raise SystemExit(f"FAIL {name} has no known generator")
        level = next((level for level in args.levels if name.startswith(level)), None)
        if level is None:
            raise SystemExit(f"FAIL {name} belongs to none of the levels {' '.join(args.levels)}")
        generator = generator.format(target=args.targets.get(level, f"handoff-{level}"))
        path = os.path.join(args.folder, name)
        rows.append((name, os.path.getsize(path), sha256(path), generator))
    width = max(len(row[0]) for row in rows)
    with open(os.path.join(args.folder, "MANIFEST"), "w") as stream:
        stream.write(f"# generated by make {args.made_by} (scripts/handoff.py manifest)\n")
        stream.write(f"# {'file':<{width - 2}}  {'bytes':>10}  {'sha256':<64}  generator\n")
        for name, size, digest, generator in rows:
            stream.write(f"{name:<{width}}  {size:>10}  {digest}  {generator}\n")
    print(f"{args.folder}/MANIFEST: {len(rows)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("def_file")
    pins.add_argument("output")
    pins.set_defaults(run=pin_table)

    record = commands.add_parser("record")
    record.add_argument("--level", required=True)
    record.add_argument("--gds", required=True)
    record.add_argument("--archive", required=True)
    record.add_argument("--report", required=True)
    record.add_argument("--output", required=True)
    record.add_argument("--require-pass", action="store_true")
    record.add_argument("--target", help="make target that built the stream, where it is not handoff-LEVEL")
    record.set_defaults(run=stream_record)

    listing = commands.add_parser("manifest")
    listing.add_argument("folder")
    listing.add_argument("--levels", nargs="+", required=True)
    listing.add_argument("--expect", nargs="*", default=[])
    listing.add_argument("--made-by", default="handoff", help="make target of the whole folder")
    listing.add_argument("--target", action="append", default=[], metavar="LEVEL=TARGET",
                         help="make target that built a level's files, where it is not handoff-LEVEL")
    listing.set_defaults(run=manifest)

    args = parser.parse_args()
    if args.command == "manifest":
        args.targets = dict(item.split("=", 1) for item in args.target)
    args.run(args)


if __name__ == "__main__":
    sys.exit(main())
