#!/usr/bin/env python3
"""Share of standard cells in each threshold flavour of an ASAP7 netlist or DEF."""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Tap, fill and decap cells carry no logic; leaving them out keeps the share on the high side
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE = re.compile(r"^spare_c\d+_")


def instances(path):
    """Name and cell type of every instance."""
    with open(path) as netlist:
        text = netlist.read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            return []
        lines = text[start:end].splitlines()[1:]
        return [(match.group(1), match.group(2)) for match in map(DEF_COMPONENT.match, lines) if match]
    return [(match.group(2), match.group(1)) for match in map(VERILOG_INSTANCE.match, text.splitlines()) if match]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog, or DEF (.def)")
    parser.add_argument("--max-percent", type=float, default=35.0, help="largest SLVT share that passes")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    spares = {name: 0 for name in FLAVOURS.values()}
    for name, cell in instances(args.netlist):
        match = CELL.search(cell)
        if match and not PHYSICAL.match(cell):
            counts[FLAVOURS[match.group(1)]] += 1
            if SPARE.match(name):
                spares[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"no standard cells found in {args.netlist}")
        return 2

    print("| flavour | cells | share |")
    print("|---|---|---|")
    for name, count in counts.items():
        print(f"| {name} | {count} | {100.0 * count / total:.1f}% |")
    share = 100.0 * counts["SLVT"] / total
    # Spare cells count in the share, since a later metal fix may use any of them
    if sum(spares.values()):
        print(f"spares: {sum(spares.values())} cells, {spares['SLVT']} of them SLVT "
              f"({100.0 * spares['SLVT'] / total:.2f}% of all cells)")
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"SLVT {share:.1f}% of {total} cells, limit {args.max_percent:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
