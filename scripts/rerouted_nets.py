#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one design.

Each net's wiring is read as the set of its path, via and patch statements, so that the order in
which a DEF writer lists them does not count. A net that only the second DEF has counts as new.
Writes the names, with the reason, one a line, and prints the counts by kind: touched (named in
--touched), near a spare (named in --spares, within --radius um of one of its cells) and other.
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"^(?:\+ ROUTED|NEW)\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)")


def wiring(path):
    nets = {}
    with open(path) as source:
        inside = False
        name = None
        statements = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                statements = []
            elif text.startswith("+ ROUTED") or text.startswith("NEW"):
                statements.append(re.sub(r"^\+ ROUTED|^NEW", "", text).rstrip(";").strip())
            if text.endswith(";") and name is not None:
                nets[name] = frozenset(statements)
                name = None
    if not nets:
        sys.exit(f"rerouted nets: no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start_def")
    parser.add_argument("end_def")
    parser.add_argument("--touched", help="nets meant to be routed, one name a line")
    parser.add_argument("--spares", help="spare list (name cell x_um y_um ...)")
    parser.add_argument("--radius", type=float, default=2.0)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    start = wiring(options.start_def)
    end = wiring(options.end_def)
    touched = set()
    if options.touched:
        with open(options.touched) as names:
            touched = {line.strip() for line in names if line.strip()}
    grid = collections.defaultdict(list)
    if options.spares:
        with open(options.spares) as spares:
            for line in spares:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                x, y = float(words[2]), float(words[3])
                grid[(int(x // 5), int(y // 5))].append((x, y))

    def near_spare(statements):
        for statement in statements:
            match = POINT.match("NEW " + statement)
            if not match:
                continue
            x, y = int(match.group(1)) / 1000, int(match.group(2)) / 1000
            for i in range(int(x // 5) - 1, int(x // 5) + 2):
                for j in range(int(y // 5) - 1, int(y // 5) + 2):
                    for px, py in grid.get((i, j), ()):
                        if abs(px - x) + abs(py - y) <= options.radius + 1.5:
                            return True
        return False

    counts = collections.Counter()
    with open(options.output, "w") as report:
        report.write(f"# Nets whose wiring differs from {options.start_def}, written by scripts/rerouted_nets.py\n")
        for name in sorted(end):
            if name in start and start[name] == end[name]:
                continue
            if name in touched:
                kind = "touched"
            elif name not in start:
                kind = "new"
            elif grid and near_spare(start[name] ^ end[name]):
                kind = "near_spare"
            else:
                kind = "other"
            counts[kind] += 1
            report.write(f"{name} {kind}\n")
    removed = len(set(start) - set(end))
    total = sum(counts.values())
    print(f"rerouted nets: {total} of {len(end)} ({', '.join(f'{counts[k]} {k}' for k in ('touched', 'new', 'near_spare', 'other'))}), "
          f"{removed} nets gone")


if __name__ == "__main__":
    main()
