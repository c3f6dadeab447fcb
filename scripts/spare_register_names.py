#!/usr/bin/env python3
"""Copy of a routed netlist in which each spare flop that a patch took carries its register's name,
as the spare list of the mapping gives it (spare type cell cluster element reach), so that the
equivalence check pairs it with the register of the RTL."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spares_used")
    parser.add_argument("target")
    args = parser.parse_args()

    names = {}
    with open(args.spares_used) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            spare, kind, _cell, _cluster, element = line.split()[:5]
            if kind == "flop":
                names[spare] = element
    if not names:
        print(f"{args.spares_used}: no spare flop taken", file=sys.stderr)
        return 1

    with open(args.netlist) as source:
        text = source.read()
    for spare, register in names.items():
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            print(f"{spare}: found {count} times in {args.netlist}", file=sys.stderr)
            return 1
    with open(args.target, "w") as target:
        target.write(text)
    print(f"renamed {len(names)} spare flops to their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
