#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check: named outputs become plain wires, tap and fill cells go."""

import argparse
import re
import sys

# Tap, fill and decap cells have supply pins only, so they take no part in the logic
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drop-output", action="append", default=[], help="output port to take off the top")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    # PHYSICAL CELLS
    statements = re.split(r"(?<=;)\n", text)
    kept = [statement for statement in statements if not PHYSICAL.match(statement)]
    removed = len(statements) - len(kept)
    text = "\n".join(kept)

    # DROPPED OUTPUTS
    for port in args.drop_output:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            print(f"no output declaration of {port} in {args.source}", file=sys.stderr)
            return 1
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        ports = [name.strip() for name in match.group(2).split(",")]
        if port not in ports:
            print(f"{port} is not in the port list of {args.source}", file=sys.stderr)
            return 1
        ports.remove(port)
        text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]

    with open(args.target, "w") as target:
        target.write(text)
    print(f"{args.target}: {removed} physical cells removed, outputs dropped: {' '.join(args.drop_output) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
