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

def tcl_list(text):
    """Elements of a Tcl list, nested braces kept as one element."""
    elements, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                elements.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                elements.append(current)
            current = ""
        elif char == "\\" and depth == 0:
            continue
        else:
            current += char
    if current:
        elements.append(current)
    return elements


def read_settings(path):
    settings = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = tcl_list(text[start + 1:end])
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].split()
    return settings


def read_sizes(lef_dir, extra_lefs=()):
    sizes = {}
    for lef in list(pathlib.Path(lef_dir).glob("*.lef")) + [pathlib.Path(name) for name in extra_lefs]:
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
        if not component["master"].startswith("fakeram") and \
                component["master"] != settings.get("partition_master", [None])[0]:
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

    if "partition_master" in settings:
        failures.extend(check_top(design, settings, sizes, macros))
    else:
        failures.extend(check_partition_pins(design, settings))

    # Routing layers
    top = LAYER_ORDER.index(settings["max_layer"][0])
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > top:
            failures.append("pin %s is above %s" % (name, settings["max_layer"][0]))
    supply_top = settings["supply_layer"][0]
    for strap in settings.get("upper_straps", []):
        supply_top = max(supply_top, tcl_list(strap)[0], key=LAYER_ORDER.index)
    for used_layer in design["special_layers"]:
        if LAYER_ORDER.index(used_layer) > LAYER_ORDER.index(supply_top):
            failures.append("supply wiring on %s, above %s" % (used_layer, supply_top))

    # Scan chains, from scan_in through every scan flop to scan_out
    if stage == "placed":
        failures.extend(check_chains(design, settings))
    return failures, utilization


# Edge of every interface of the top, by port prefix
TOP_PIN_EDGES = [("fab_", "north"), ("mc_", "south"), ("clk", "south"), ("rst_n", "south"),
                 ("cfg_", "west"), ("scan_", "west")]
PARTITION_QUADRANTS = {"u_decode0": ("west", "north", "R0"), "u_decode1": ("west", "south", "R0"),
                       "u_decode2": ("east", "north", "MY"), "u_decode3": ("east", "south", "MY")}
MAX_CHANNEL = 12.0
CROSSING_REACH = 20.0
PORT_REACH = 10.0


def check_top(design, settings, sizes, macros):
    """Die shape, partitions, channels, staging pairs, pin sides and the
    registers of every crossing."""
    failures = []
    die = design["die"]
    components = design["components"]
    width, height = die[2] - die[0], die[3] - die[1]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    if abs(width / height - 2.0) > 0.01:
        failures.append("die is %.2f x %.2f um, not 2:1 with the long edges north and south" % (width, height))

    # Partitions by quadrant, pin edge towards the spine
    master = settings["partition_master"][0]
    boxes = {}
    for name, (side, half, orient) in PARTITION_QUADRANTS.items():
        component = components.get(name)
        if component is None or component["master"] != master:
            failures.append("no partition %s" % name)
            continue
        if not component["placed"]:
            failures.append("partition %s is not placed" % name)
            continue
        box = box_of(component, sizes)
        boxes[name] = box
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if (centre_x < middle_x) != (side == "west") or (centre_y > middle_y) != (half == "north"):
            failures.append("partition %s is not in the %s-%s quadrant" % (name, half, side))
        if ORIENTATIONS.get(component["orient"]) != orient:
            failures.append("partition %s stands %s, its pins face the spine only in %s" % (
                name, ORIENTATIONS.get(component["orient"], component["orient"]), orient))
    for upper, lower in (("u_decode0", "u_decode1"), ("u_decode2", "u_decode3")):
        if upper in boxes and lower in boxes:
            channel = boxes[upper][1] - boxes[lower][3]
            if not 0 < channel <= MAX_CHANNEL:
                failures.append("channel between %s and %s is %.2f um, not above 0 and at most %.0f" % (
                    upper, lower, channel, MAX_CHANNEL))
    spine = [max([boxes[name][2] for name in ("u_decode0", "u_decode1") if name in boxes] or [die[0]]),
             min([boxes[name][0] for name in ("u_decode2", "u_decode3") if name in boxes] or [die[2]])]

    # Staging macros: pins of each facing pair towards its logic column
    staging = sorted((box[0], name) for name, box in macros.items()
                     if components[name]["master"] == "fakeram_256x128")
    if len(staging) != 4:
        failures.append("%d staging macros at the top, 4 expected" % len(staging))
    orients = [ORIENTATIONS.get(components[name]["orient"]) for _, name in staging]
    if orients != ["MY", "R0", "MY", "R0"]:
        failures.append("staging macros stand %s from west to east, not two facing pairs (MY R0 MY R0)" % orients)
    for pair in (staging[0:2], staging[2:4]):
        if len(pair) == 2:
            column = macros[pair[1][1]][0] - macros[pair[0][1]][2]
            if column < float(settings["narrow_strip"][0]):
                failures.append("logic column between %s and %s is %.2f um" % (pair[0][1], pair[1][1], column))
    for _, name in staging:
        box = macros[name]
        if box[0] < spine[0] or box[2] > spine[1] or (box[1] + box[3]) / 2 < middle_y:
            failures.append("staging macro %s is not at the north end of the spine" % name)

    # Pins by interface, the west ones inside the channel between u_decode0 and u_decode1
    channel = (boxes["u_decode1"][3], boxes["u_decode0"][1]) if {"u_decode0", "u_decode1"} <= set(boxes) else None
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        edge = next((edge for prefix, edge in TOP_PIN_EDGES if name.startswith(prefix)), None)
        if edge is None:
            failures.append("pin %s belongs to no interface" % name)
            continue
        if pin["x"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        distance = {"north": die[3] - pin["y"], "south": pin["y"] - die[1],
                    "west": pin["x"] - die[0], "east": die[2] - pin["x"]}[edge]
        if distance > 0.2:
            failures.append("pin %s is off the %s edge" % (name, edge))
        elif edge == "west" and channel and not channel[0] <= pin["y"] <= channel[1]:
            failures.append("pin %s at y %.2f is outside the channel between u_decode0 and u_decode1" % (
                name, pin["y"]))
        elif edge in ("north", "south") and not spine[0] <= pin["x"] <= spine[1]:
            failures.append("pin %s at x %.2f is not over the spine" % (name, pin["x"]))

    # Registers of every crossing in top-owned area beside their partition's pin edge
    for index in range(4):
        name = "u_decode%d" % index
        if name not in boxes:
            continue
        edge_x = boxes[name][2] if index < 2 else boxes[name][0]
        patterns = [r"g_spine\\?\[%d\\?\]\.u_(dsp|ret)_spine\." % index,
                    r"(dispatch_credit|edge_ret_credit)\\?\[%d\\?\]" % index]
        members = [cell for cell in components if any(re.match(pattern, cell) for pattern in patterns)]
        if not members:
            failures.append("no crossing registers of %s" % name)
        for cell in members:
            box = box_of(components[cell], sizes)
            if any(overlaps(box, other) for other in boxes.values()):
                failures.append("crossing register %s lies inside a partition" % cell)
                break
            if min(abs(box[0] - edge_x), abs(box[2] - edge_x)) > CROSSING_REACH:
                failures.append("crossing register %s lies more than %.0f um from the pins of %s" % (
                    cell, CROSSING_REACH, name))
                break

    # MC request capture and ready registers beside the south pins
    captured = [cell for cell in components if re.match(r"u_req_fe\.capture_", cell)]
    if not captured:
        failures.append("no MC request capture registers")
    for cell in captured:
        if components[cell]["placed"] and components[cell]["y"] - die[1] > PORT_REACH:
            failures.append("MC request register %s lies %.1f um from the south edge" % (
                cell, components[cell]["y"] - die[1]))
            break
    return failures


def check_partition_pins(design, settings):
    """Pins on the spine-facing edge, on their layer, halves and bus order."""
    failures = []
    die = design["die"]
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
    return failures


# A missing tree shows as thousands of loads on one net, while slew repair
# leaves about 60 scan enables on a buffer
SCAN_ENABLE_FANOUT = 100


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
                 if re.match(r"(BUF|INV|HB|CKINV)", component["master"])}

    def reach(net):
        """Loads behind a net, through buffers and inverters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance in repeaters and pin == "A":
                    queue.append(pin_net.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    seen = set()
    lengths = []
    for chain in settings["scan_chains"]:
        net = pin_net.get(("PIN", "scan_in[%s]" % chain))
        length = 0
        ended = False
        while net is not None:
            behind = reach(net)
            following = [instance for instance, pin in behind if instance in flops and pin == "SI"]
            if ("PIN", "scan_out[%s]" % chain) in behind and not following:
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

    # Partition chains: scan_in[3i+j] and scan_out[3i+j] on chain j of u_decode<i>
    if "partition_master" in settings:
        for index in range(4):
            for chain in range(3):
                port = 3 * index + chain
                partition = "u_decode%d" % index
                if (partition, "scan_in[%d]" % chain) not in reach(pin_net.get(("PIN", "scan_in[%d]" % port))):
                    failures.append("scan_in[%d] does not reach %s/scan_in[%d]" % (port, partition, chain))
                if ("PIN", "scan_out[%d]" % port) not in reach(pin_net.get((partition, "scan_out[%d]" % chain))):
                    failures.append("%s/scan_out[%d] does not reach scan_out[%d]" % (partition, chain, port))

    # Scan enable: a buffer tree to every scan flop
    tree, queue, reached = {}, [pin_net.get(("PIN", "scan_en"))], set()
    while queue:
        net = queue.pop()
        if net is None or net in tree:
            continue
        tree[net] = [(instance, pin) for instance, pin in loads.get(net, []) if instance != "PIN"]
        for instance, pin in tree[net]:
            if instance in repeaters and pin == "A":
                queue.append(pin_net.get((instance, "Y")))
            elif pin == "SE":
                reached.add(instance)
    if flops - reached:
        failures.append("scan_en reaches %d of %d scan flops" % (len(reached & flops), len(flops)))
    widest = max((len(members) for members in tree.values()), default=0)
    if widest > SCAN_ENABLE_FANOUT:
        failures.append("a net of the scan_en tree drives %d loads, more than %d" % (widest, SCAN_ENABLE_FANOUT))
    print("scan_en tree: %d nets, at most %d loads a net" % (len(tree), widest))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef_dir, arguments.lef)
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
