#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py : partition input wires moved into the top's SPEF
# ============================================================================
"""Move the partition's input-port nets into the top's boundary nets.

OpenSTA reads a partition's SPEF under its instance path, but the driver of
an input net sits in the top and sees only the top's part of the wire. Each
input-port net of the partition is therefore appended to the top net that
drives it, once for each copy, and left out of the partition's file.
Coupling capacitance of the moved parts is grounded, as the timer does
with every coupling capacitor by default.
"""

import argparse
import re
import sys


def read_spef(path):
    header, nets, name_map, ports = [], [], {}, {}
    section = "header"
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                section = "net"
                nets.append([line])
            elif section == "net":
                nets[-1].append(line)
            else:
                header.append(line)
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "map" and line.startswith("*"):
                    key, name = line.split()[:2]
                    name_map[key] = name
                elif section == "ports" and line.strip():
                    name, direction = line.split()[:2]
                    ports[name] = direction
    units = {line.split()[0]: " ".join(line.split()[1:]) for line in header if line.startswith(("*C_UNIT", "*R_UNIT"))}
    return header, nets, name_map, ports, units


def sections(block):
    """Net token, total capacitance and the lines of each section."""
    _, token, total = block[0].split()[:3]
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        word = line.strip()
        if word in parts:
            current = word
        elif word == "*END" or not word:
            current = None if word == "*END" else current
        elif current:
            parts[current].append(word)
    return token, float(total), parts


def write_block(handle, token, total, parts):
    handle.write(f"*D_NET {token} {total:.6g}\n*CONN\n")
    for line in parts["*CONN"]:
        handle.write(line + "\n")
    handle.write("*CAP\n")
    for index, line in enumerate(parts["*CAP"], 1):
        handle.write(f"{index} {line.split(maxsplit=1)[1]}\n")
    if parts["*RES"]:
        handle.write("*RES\n")
        for index, line in enumerate(parts["*RES"], 1):
            handle.write(f"{index} {line.split(maxsplit=1)[1]}\n")
    handle.write("*END\n\n")


class PortNet:
    """An input-port net of the partition, ready to be placed in a copy."""

    def __init__(self, port, block, name_map):
        self.port = port
        self.token, self.total, self.parts = sections(block)
        self.name_map = name_map
        self.net_names = {self.token, name_map.get(self.token, self.token)}
        self.pins = set()
        self.cells = {}
        for line in self.parts["*CONN"]:
            words = line.split()
            if words[0] == "*I":
                self.pins.add(words[1])
                self.cells[words[1]] = line

    def own(self, node):
        if node == self.port or self.name_map.get(node) == self.port or node in self.pins:
            return True
        return node.rsplit(":", 1)[0] in self.net_names and ":" in node

    def rename(self, node, instance, top_token, port_node, offset):
        if node == self.port or self.name_map.get(node) == self.port:
            return port_node
        if node in self.pins:
            cell, pin = node.rsplit(":", 1)
            return f"{instance}/{self.name_map.get(cell, cell)}:{pin}"
        return f"{top_token}:{offset + int(node.rsplit(':', 1)[1])}"

    def place(self, instance, top_token, port_node, offset):
        conn, caps, resistors = [], [], []
        for line in self.parts["*CONN"]:
            words = line.split()
            if words[0] == "*I":
                words[1] = self.rename(words[1], instance, top_token, port_node, offset)
                conn.append(" ".join(words))
        for line in self.parts["*CAP"]:
            words = line.split()
            nodes, value = words[1:-1], words[-1]
            mine = [node for node in nodes if self.own(node)]
            if not mine:
                raise SystemExit(f"FAIL {self.port}: capacitor {line} touches no node of the net")
            caps.append(f"0 {self.rename(mine[0], instance, top_token, port_node, offset)} {value}")
        for line in self.parts["*RES"]:
            _, first, second, value = line.split()
            resistors.append(f"0 {self.rename(first, instance, top_token, port_node, offset)} "
                             f"{self.rename(second, instance, top_token, port_node, offset)} {value}")
        return conn, caps, resistors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--partition-out", required=True)
    arguments = parser.parse_args()

    top_header, top_nets, top_map, _, top_units = read_spef(arguments.top)
    part_header, part_nets, part_map, part_ports, part_units = read_spef(arguments.partition)
    if top_units != part_units:
        raise SystemExit(f"FAIL units differ: top {top_units}, partition {part_units}")

    # Input-port nets of the partition, by port name
    inputs = {name for name, direction in part_ports.items() if direction == "I"}
    port_nets, kept = {}, []
    for block in part_nets:
        ports = [line.split()[1] for line in block if line.startswith("*P ")]
        moved = [port for port in ports if port in inputs]
        if len(moved) > 1:
            raise SystemExit(f"FAIL one partition net joins the input ports {moved}")
        if moved:
            port_nets[moved[0]] = PortNet(moved[0], block, part_map)
        else:
            kept.append(block)

    with open(arguments.partition_out, "w") as handle:
        handle.writelines(part_header)
        for block in kept:
            handle.writelines(block)

    # Each top net that reaches an input pin of a copy takes that copy's part
    instances = {name: index for index, name in enumerate(arguments.instances)}
    placed = {(instance, port): 0 for instance in instances for port in port_nets}
    with open(arguments.top_out, "w") as handle:
        handle.writelines(top_header)
        for block in top_nets:
            token, total, parts = sections(block)
            joined = False
            for line in list(parts["*CONN"]):
                words = line.split()
                if words[0] != "*I" or words[2] != "I":
                    continue
                cell, pin = words[1].rsplit(":", 1)
                instance = top_map.get(cell, cell)
                if instance not in instances or pin not in port_nets:
                    continue
                offset = (instances[instance] + 1) * 1000000
                conn, caps, resistors = port_nets[pin].place(instance, token, words[1], offset)
                parts["*CONN"] += conn
                parts["*CAP"] += caps
                parts["*RES"] += resistors
                total += port_nets[pin].total
                placed[(instance, pin)] += 1
                joined = True
            if joined:
                write_block(handle, token, total, parts)
            else:
                handle.writelines(block)

    # Every copy's input wire must land exactly once, unless its port has
    # no load inside, where there is no wire to move
    faults = [f"{instance}/{port} placed {count} times" for (instance, port), count in placed.items()
              if count != 1 and port_nets[port].pins]
    if faults:
        raise SystemExit("FAIL " + "; ".join(faults[:10]))
    print(f"stitched {len(port_nets)} input nets into {len(instances)} copies, "
          f"{len(kept)} partition nets left under the instance paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
