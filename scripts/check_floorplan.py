#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to the floorplan and scan targets
# ============================================================================
"""Reads a DEF and the level's flow settings and fails on any broken target:
utilization, keep-outs beside macros, pin side, layer and order, macro
orientation, scan chains and routing layers."""

import argparse
import pathlib
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for lef in pathlib.Path(lef_dir).glob("*.lef"):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def records(section):
    return [record.strip() for record in re.split(r"^\s*-\s", section, flags=re.M) if record.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for record in records(parts["COMPONENTS"]):
        words = record.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        components[words[0]] = {
            "master": words[1],
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for record in records(parts["PINS"]):
        name = record.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record)
        pins[name] = {
            "supply": re.search(r"\+ USE (POWER|GROUND)", record) is not None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    blockages = []
    for record in records(parts["BLOCKAGES"]):
        if "PLACEMENT" in record:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                blockages.append([int(value) / units for value in box])

    nets = {}
    for record in records(parts["NETS"]):
        name = record.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", parts["SPECIALNETS"]))
    return {"die": die, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "special_layers": special_layers}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def box_of(component, sizes):
    width, height = sizes[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


def narrow_strips(macros, die, limit):
    """Strips narrower than the limit between a macro and the die edge or a
    facing macro, as boxes."""
    strips = []
    for name, box in macros.items():
        sides = {
            "west": [die[0], box[1], box[0], box[3]],
            "east": [box[2], box[1], die[2], box[3]],
            "south": [box[0], die[1], box[2], box[1]],
            "north": [box[0], box[3], box[2], die[3]],
        }
        for other, facing in macros.items():
            if other == name:
                continue
            low_y, high_y = max(box[1], facing[1]), min(box[3], facing[3])
            low_x, high_x = max(box[0], facing[0]), min(box[2], facing[2])
            if low_y < high_y and facing[2] <= box[0] and facing[2] > sides["west"][0]:
                sides["west"] = [facing[2], low_y, box[0], high_y]
            if low_y < high_y and facing[0] >= box[2] and facing[0] < sides["east"][2]:
                sides["east"] = [box[2], low_y, facing[0], high_y]
            if low_x < high_x and facing[3] <= box[1] and facing[3] > sides["south"][1]:
                sides["south"] = [low_x, facing[3], high_x, box[1]]
            if low_x < high_x and facing[1] >= box[3] and facing[1] < sides["north"][3]:
                sides["north"] = [low_x, box[3], high_x, facing[1]]
        for side, strip in sides.items():
            width = strip[2] - strip[0] if side in ("west", "east") else strip[3] - strip[1]
            if 1e-6 < width < limit:
                strips.append((name, side, strip))
    return strips


def bus_bits(pins, bases):
    bits = []
    for base in bases:
        if base in pins:
            bits.append(base)
            continue
        indexed = sorted((int(match.group(1)), name) for name in pins
                         for match in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)] if match)
        bits.extend(name for _, name in indexed)
    return bits


def check(design, settings, sizes, stage):
    failures = []
    die = design["die"]
    components = design["components"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])

    # Outline
    width = int(settings["core_sites"][0]) * float(settings["site_width"][0])
    height = int(settings["core_rows"][0]) * float(settings["row_height"][0])
    if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
        failures.append("outline %.3f x %.3f um, settings give %.3f x %.3f" % (
            die[2] - die[0], die[3] - die[1], width, height))

    # Macros: placed, inside, upright or mirrored, apart
    macros = {}
    for name, component in components.items():
        size = sizes.get(component["master"])
        if size is None:
            failures.append("no LEF size for %s" % component["master"])
            continue
        if not component["master"].startswith("fakeram"):
            continue
        if not component["placed"]:
            failures.append("macro %s is not placed" % name)
            continue
        if component["orient"] not in ORIENTATIONS:
            failures.append("macro %s stands %s, only R0 or MY are allowed" % (name, component["orient"]))
            continue
        box = box_of(component, sizes)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            failures.append("macro %s leaves the die" % name)
        macros[name] = box
    names = sorted(macros)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(macros[names[first]], macros[names[second]]):
                failures.append("macros %s and %s overlap" % (names[first], names[second]))

    # Utilization of cells, taps and macros over the core
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in components.values() if component["master"] in sizes)
    utilization = used / core_area
    target = float(settings["target_util"][0])
    ceiling = target + 0.05 if stage == "floorplan" else 0.70
    if not target - 0.05 <= utilization <= ceiling:
        failures.append("utilization %.1f%% outside %.0f%% to %.0f%%" % (
            100 * utilization, 100 * (target - 0.05), 100 * ceiling))

    # Keep-outs on narrow strips, with no cell inside
    limit = float(settings["narrow_strip"][0])
    for name, side, strip in narrow_strips(macros, die, limit):
        covered = any(block[0] <= strip[0] + 1e-3 and block[1] <= strip[1] + 1e-3 and
                      block[2] >= strip[2] - 1e-3 and block[3] >= strip[3] - 1e-3
                      for block in design["blockages"])
        if not covered:
            failures.append("the %s strip of %s (%.2f um) has no placement blockage" % (
                side, name, strip[2] - strip[0] if side in ("west", "east") else strip[3] - strip[1]))
        for cell, component in components.items():
            if component["placed"] and cell not in macros and component["master"] in sizes \
                    and overlaps(box_of(component, sizes), strip):
                failures.append("cell %s lies in the blocked %s strip of %s" % (cell, side, name))
                break

    # Pins on the spine-facing edge, on their layer, halves and bus order
    edge = settings["pin_edge"][0]
    edge_x = die[2] if edge == "east" else die[0]
    layer = settings["pin_layer"][0]
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        if abs(pin["x"] - edge_x) > 0.2:
            failures.append("pin %s at x %.3f is off the %s edge" % (name, pin["x"], edge))
        if pin["layer"] != layer:
            failures.append("pin %s is on %s, not %s" % (name, pin["layer"], layer))
    middle = (die[1] + die[3]) / 2
    for group, upper in (("dispatch_pins", True), ("return_pins", False)):
        bits = bus_bits(design["pins"], settings[group])
        if not bits:
            failures.append("no pins of %s" % group)
        placed = [design["pins"][bit]["y"] for bit in bits if design["pins"][bit]["y"] is not None]
        for bit, y in zip(bits, placed):
            if (y > middle) != upper:
                failures.append("pin %s at y %.2f is on the wrong half" % (bit, y))
        if placed != sorted(placed):
            failures.append("pins of %s are not in bus order" % group)

    # Routing layers
    top = LAYER_ORDER.index(settings["max_layer"][0])
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > top:
            failures.append("pin %s is above %s" % (name, settings["max_layer"][0]))
    for used_layer in design["special_layers"]:
        if LAYER_ORDER.index(used_layer) > LAYER_ORDER.index(settings["supply_layer"][0]):
            failures.append("supply wiring on %s, above %s" % (used_layer, settings["supply_layer"][0]))

    # Scan chains, from scan_in through every scan flop to scan_out
    if stage == "placed":
        failures.extend(check_chains(design, settings))
    return failures, utilization


def check_chains(design, settings):
    failures = []
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = {net: [(instance, pin) for instance, pin in connections]
             for net, connections in design["nets"].items()}

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    repeaters = {name for name, component in components.items()
                 if re.match(r"(BUF|INV|HB)", component["master"])}

    def reach(net):
        """Scan inputs and ports behind a net, through buffers and inverters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance in flops and pin == "SI":
                    found.append(instance)
                elif instance == "PIN":
                    found.append("PIN " + pin)
                elif instance in repeaters and pin == "A":
                    queue.append(pin_net.get((instance, "Y")))
        return found

    seen = set()
    lengths = []
    for chain in settings["scan_chains"]:
        net = pin_net.get(("PIN", "scan_in[%s]" % chain))
        length = 0
        ended = False
        while net is not None:
            following = [item for item in reach(net) if not item.startswith("PIN ")]
            if "PIN scan_out[%s]" % chain in reach(net) and not following:
                ended = True
                break
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                failures.append("chain %s meets %s twice" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        if not ended:
            failures.append("chain %s does not reach scan_out[%s] after %d flops" % (chain, chain, length))
        lengths.append(length)
    if flops - seen:
        failures.append("%d scan flops are on no chain" % len(flops - seen))
    if lengths and max(lengths) - min(lengths) > 0.05 * max(lengths):
        failures.append("chain lengths %s differ by more than 5%%" % lengths)
    print("chains: %s flops" % lengths)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    failures, utilization = check(design, settings, sizes, arguments.stage)

    print("utilization: %.1f%%" % (100 * utilization))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
