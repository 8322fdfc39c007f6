#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracing for the shift simulation
# ============================================================================

import argparse
import pathlib
import re
import sys

REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDFH")
PARTITION_CHAINS = 3


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def plain(name):
    """Net or instance name without the escape and its closing blank."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",") if part.strip()]
    return [plain(expression)] if expression else []


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Instances as {name: (cell, {pin: [bits, msb first]}, span)}."""
    text = pathlib.Path(path).read_text()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("%s: assign statements are not traced" % path)
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {pin: split_bits(expression) for pin, expression in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.span(3))
    return text, instances


def connectivity(instances):
    loads = {}
    for name, (cell, pins, _) in instances.items():
        for pin, bits in pins.items():
            width = len(bits)
            for position, net in enumerate(bits):
                bit = pin if width == 1 and cell != "rfd_decode" else "%s[%d]" % (pin, width - 1 - position)
                if not output_pin(cell, pin):
                    loads.setdefault(net, []).append((name, bit))
    return loads


def output_pin(cell, pin):
    if cell == "rfd_decode":
        return pin in ("dsp_credit", "ret_valid", "ret_data", "scan_out")
    return pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def endpoints(net, instances, loads):
    """Scan inputs, partition pins and ports behind a net, through buffers
    and inverters, each with the inversions on its way."""
    found, queue, visited = [], [(net, 0)], set()
    while queue:
        current, inversions = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            cell, pins, _ = instances[name]
            if REPEATER.match(cell) and pin == "A":
                queue.append((pins["Y"][0], inversions + bool(INVERTER.match(cell))))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell == "rfd_decode" and pin.startswith("scan_in["):
                found.append(("partition", "%s.%s" % (name, pin), inversions))
    return found


def trace_chain(port, instances, loads):
    """Flop count and inversions from scan_in[port] to scan_out[port], or
    the reason why the chain is broken."""
    net, flops, inversions, seen = "scan_in[%d]" % port, 0, 0, set()
    while True:
        found = endpoints(net, instances, loads)
        ends = [item for item in found if item[0] == "port"]
        following = [item for item in found if item[0] == "flop"]
        if ends and not following:
            if ends[0][1] != "scan_out[%d]" % port:
                return None, "reaches %s after %d flops" % (ends[0][1], flops)
            return (flops, (flops + inversions + ends[0][2]) % 2), None
        if len(following) != 1:
            return None, "%d scan inputs follow flop %d" % (len(following), flops)
        _, flop, extra = following[0]
        if flop in seen:
            return None, "meets %s twice" % flop
        seen.add(flop)
        flops += 1
        inversions += extra
        net = instances[flop][1]["QN"][0]


def trace_partition_port(port, instances, loads):
    """Inversions from scan_in[port] to the partition pin that it must
    reach, and from that partition's scan_out pin back to scan_out[port]."""
    partition, chain = "u_decode%d" % (port // PARTITION_CHAINS), port % PARTITION_CHAINS
    pin_in = "%s.scan_in[%d]" % (partition, chain)
    found = [item for item in endpoints("scan_in[%d]" % port, instances, loads) if item[0] == "partition"]
    if [item[1] for item in found] != [pin_in]:
        return None, "scan_in[%d] reaches %s, not %s" % (port, [item[1] for item in found] or "nothing", pin_in)
    if partition not in instances:
        return None, "no instance %s" % partition
    net = instances[partition][1]["scan_out"][PARTITION_CHAINS - 1 - chain]
    ends = [item for item in endpoints(net, instances, loads) if item[0] == "port"]
    if [item[1] for item in ends] != ["scan_out[%d]" % port]:
        return None, "%s.scan_out[%d] reaches %s, not scan_out[%d]" % (
            partition, chain, [item[1] for item in ends] or "nothing", port)
    return (found[0][2] % 2, ends[0][2] % 2), None


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def expect(arguments):
    _, instances = read_netlist(arguments.netlist)
    loads = connectivity(instances)
    plusargs, broken = [], 0

    # A broken chain is still simulated, with a length of 0, so that the
    # testbench gives its own verdict on it
    for port in arguments.chains:
        result, reason = trace_chain(port, instances, loads)
        if result is None:
            print("chain %d: broken, %s" % (port, reason))
            broken += 1
            result = (0, 0)
        plusargs.append("+chain%d=%d,%d" % (port, result[0], result[1]))

    # Partition chains: the stub holds one register a chain
    for port in arguments.partition_ports:
        result, reason = trace_partition_port(port, instances, loads)
        if result is None:
            print("partition port %d: %s" % (port, reason))
            broken += 1
            result = (0, 0)
        plusargs.append("+link%d=%d,%d" % (port, result[0], result[1]))

    pathlib.Path(arguments.output).write_text("\n".join(plusargs) + "\n")
    print("traced %d chains and %d partition ports of %s" % (
        len(arguments.chains), len(arguments.partition_ports), arguments.netlist))
    if broken:
        print("%d chains are broken in the netlist" % broken)
        sys.exit(1)


def cross(arguments):
    """Feeds the middle flop of one chain from the middle of another."""
    text, instances = read_netlist(arguments.netlist)
    loads = connectivity(instances)

    def flops_of(port):
        net, order = "scan_in[%d]" % port, []
        while True:
            following = [item for item in endpoints(net, instances, loads) if item[0] == "flop"]
            if len(following) != 1:
                return order
            order.append(following[0][1])
            net = instances[following[0][1]][1]["QN"][0]

    victim_chain, source_chain = flops_of(arguments.chain), flops_of(arguments.source)
    victim = victim_chain[len(victim_chain) // 2]
    source = source_chain[len(source_chain) // 2]
    start, end = instances[victim][2]
    body = text[start:end]
    net = instances[source][1]["QN"][0]
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        net = "\\" + net + " "
    new_body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", lambda match: ".SI(%s)" % net, body)
    if count != 1:
        sys.exit("no SI pin on %s" % victim)
    pathlib.Path(arguments.output).write_text(text[:start] + new_body + text[end:])
    print("%s now shifts from %s (chain %d into chain %d)" % (victim, source, arguments.source, arguments.chain))


def swap(arguments):
    """Swaps the nets on two scan_in pins of one partition instance."""
    text, instances = read_netlist(arguments.netlist)
    start, end = instances[arguments.instance][2]
    body = text[start:end]
    match = re.search(r"\.scan_in\(\s*\{([^}]*)\}\s*\)", body)
    if match is None:
        sys.exit("no scan_in bus on %s" % arguments.instance)
    bits = [bit.strip() for bit in match.group(1).split(",")]
    bits[0], bits[1] = bits[1], bits[0]
    body = body[:match.start(1)] + ", ".join(bits) + body[match.end(1):]
    pathlib.Path(arguments.output).write_text(text[:start] + body + text[end:])
    print("%s: nets of scan_in[%d] and scan_in[%d] swapped" % (arguments.instance, len(bits) - 1, len(bits) - 2))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect", help="trace chains, write plusargs")
    command.add_argument("netlist")
    command.add_argument("--chains", type=int, nargs="*", default=[])
    command.add_argument("--partition-ports", type=int, nargs="*", default=[])
    command.add_argument("-o", "--output", required=True)

    command = commands.add_parser("cross", help="copy a netlist with one link crossed")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--source", type=int, required=True)

    command = commands.add_parser("swap", help="copy a netlist with two partition scan inputs swapped")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--instance", required=True)

    arguments = parser.parse_args()
    {"expect": expect, "cross": cross, "swap": swap}[arguments.command](arguments)


if __name__ == "__main__":
    main()
