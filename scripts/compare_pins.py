#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : two layouts' die and pins, side by side
# ============================================================================
"""Compare the die area and every pin (name, layer, shape, place) of two
DEF files, and print one line for each difference."""

import argparse
import hashlib
import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    end = text.find("END PINS", start)
    if not die or start < 0 or end < 0:
        sys.exit(f"compare_pins: no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            sys.exit(f"compare_pins: pin {name} of {path} has no layer shape or place")
        pins[name] = (layer.groups(), place.groups()[1:])
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]
    return die.groups(), pins, digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    die_a, pins_a, digest_a = read_pins(arguments.first)
    die_b, pins_b, digest_b = read_pins(arguments.second)
    print(f"first  {arguments.first} sha256 {digest_a}: die {die_a}, {len(pins_a)} pins")
    print(f"second {arguments.second} sha256 {digest_b}: die {die_b}, {len(pins_b)} pins")
    faults = []
    if die_a != die_b:
        faults.append(f"die {die_a} against {die_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            faults.append(f"pin {name}: {pins_a.get(name)} against {pins_b.get(name)}")
    for fault in faults:
        print(f"DIFFERS {fault}")
    print(f"{len(faults)} differences in the die and {len(set(pins_a) | set(pins_b))} pins")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
