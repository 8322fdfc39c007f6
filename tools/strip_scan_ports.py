#!/usr/bin/env python3
# ============================================================================
# strip_scan_ports.py : copy of a netlist without its scan outputs
# ============================================================================
"""The reference for eqcheck has no scan outputs (gatesyn ref --remove-port),
so the netlist copy keeps scan_out as an inner wire only."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", default="scan_out")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S)
    if header is None:
        sys.exit("no module %s in %s" % (arguments.top, arguments.netlist))

    ports = [port.strip() for port in header.group(1).split(",")]
    if arguments.port not in ports:
        sys.exit("module %s has no port %s" % (arguments.top, arguments.port))
    kept = ", ".join(port for port in ports if port != arguments.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(arguments.port), re.M)
    text, count = declaration.subn(lambda match: "%swire%s %s;" % (
        match.group(1), match.group(2) or "", arguments.port), text, count=1)
    if count != 1:
        sys.exit("no output declaration of %s" % arguments.port)

    open(arguments.copy, "w").write(text)


if __name__ == "__main__":
    main()
