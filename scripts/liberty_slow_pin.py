#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model with every delay to one pin made longer.")
    parser.add_argument("liberty")
    parser.add_argument("pin")
    parser.add_argument("delay_ps", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    lines = open(args.liberty).read().split("\n")
    inside_pin = False
    in_delay = False
    changed = 0
    for number, line in enumerate(lines):
        if re.match(r"\s*pin\(", line):
            inside_pin = line.strip() == f'pin("{args.pin}") {{'
        elif inside_pin and re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = True
        elif in_delay and line.strip() == "}":
            in_delay = False
        elif in_delay:
            lines[number] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value[0]) + args.delay_ps:g}", line)
            changed += 1
    if not changed:
        print(f"{args.liberty}: no delay table of pin {args.pin}")
        return 1
    open(args.out, "w").write("\n".join(lines))
    print(f"{args.out}: {changed} table rows of {args.pin} {args.delay_ps:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
