#!/usr/bin/env python3
import argparse
import re
import sys

# Boxes of the cells whose pins the router found no access point for, from its log, in the form of
# its marker reports (bbox in um), so that the held routing can route the nets over them too.
ACCESS = re.compile(r"No access point for (\S+)/(\w+) \((\S+)\)")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", action="store_true",
                        help="every cell of a spare cluster (spare_<cluster>_...) that holds such a cell")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    wanted = {}
    with open(options.log) as log:
        for line in log:
            for match in ACCESS.finditer(line):
                wanted[match.group(1).replace("\\", "")] = match.group(3)
    if not wanted:
        sys.exit(f"access boxes: no cell without pin access in {options.log}")
    if options.clusters:
        clusters = {name.split("_")[1] for name in wanted if name.startswith("spare_")}
    sizes = lef_sizes(options.lef)
    boxes = []
    with open(options.def_file) as source:
        for line in source:
            match = COMPONENT.match(line)
            name = match.group(1).replace("\\", "") if match else ""
            if match and (name in wanted or (options.clusters and name.startswith("spare_") and name.split("_")[1] in clusters)):
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                boxes.append((match.group(1), x, y, x + width, y + height))
    found = {name.replace("\\", "") for name, *_ in boxes}
    if not set(wanted) <= found:
        sys.exit(f"access boxes: found {len(boxes)} of {len(wanted)} cells in {options.def_file}")
    with open(options.output, "w") as report:
        for name, left, bottom, right, top in boxes:
            report.write(f"cell {name}: bbox = ({left:.3f}, {bottom:.3f}) - ({right:.3f}, {top:.3f})\n")
    print(f"access boxes: {len(boxes)} cells whose pins had no access point")


if __name__ == "__main__":
    main()
