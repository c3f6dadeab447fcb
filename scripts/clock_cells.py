#!/usr/bin/env python3
"""Fails when the kit's clock inverters stand in a netlist. The flow keeps them out of every repair
and builds the tree with buffers, so one found here sits in a data path."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLOCK_ONLY = re.compile(r"^CKINVDC")


def instances(path):
    with open(path) as netlist:
        text = netlist.read()
    statements = text.replace("\n", " ").split(";")
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
            yield match.group(1), match.group(2), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog")
    args = parser.parse_args()

    count = 0
    misplaced = []
    for cell, name, pins in instances(args.netlist):
        count += 1
        if CLOCK_ONLY.match(cell):
            misplaced.append(f"{name} ({cell}) A={pins.get('A', '?')} Y={pins.get('Y', '?')}")
    if count == 0:
        print(f"FAIL: no instance read from {args.netlist}")
        return 1
    print(f"{count} instances read, {len(misplaced)} clock inverters")
    for line in misplaced:
        print(f"FAIL: clock inverter {line}")
    return 1 if misplaced else 0


if __name__ == "__main__":
    sys.exit(main())
