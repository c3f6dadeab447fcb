#!/usr/bin/env python3
"""Picture of release 1.2's spare clusters over the layout.

Reads the final DEF (die, macros, the RC region, every scan flop), the macro LEF and the spare and
cluster lists that the insertion stage writes, and draws the registers in grey, the macros and the
RC region as outlines, and every spare cell coloured by the kind of its cluster, with a 25 um reach
square at one grid cluster for scale. The title names the run.
"""
import argparse
import collections
import re
import sys

import matplotlib

matplotlib.use("Agg")
from matplotlib import patches, pyplot  # noqa: E402

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"^DIEAREA\s+(.*);")
REGION = re.compile(r"^\s+- (\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)")
KINDS = {"grid": "tab:blue", "dense": "tab:red", "fill": "tab:orange", "clamp_column": "tab:green", "strip": "tab:purple"}


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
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
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    sizes = macro_sizes(options.macro_lef)
    die = None
    macros = []
    registers = []
    regions = []
    section = None
    with open(options.def_file) as source:
        for line in source:
            if die is None:
                match = DIEAREA.match(line)
                if match:
                    values = [int(v) / 1000 for v in re.findall(r"-?\d+", match.group(1))]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                continue
            if line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END "):
                section = None
            elif section == "regions":
                match = REGION.match(line)
                if match:
                    values = [int(v) / 1000 for v in re.findall(r"-?\d+", match.group(2))]
                    for i in range(0, len(values), 4):
                        regions.append((match.group(1), values[i:i + 4]))
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                if master in sizes:
                    macros.append((x, y) + sizes[master])
                elif master.startswith("SDF") and not name.startswith("spare_"):
                    registers.append((x, y))
    if die is None or not macros or not registers:
        sys.exit(f"spare picture: no die, macro or register in {options.def_file}")

    kinds = {}
    with open(options.clusters) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            kinds[words[0]] = (words[2], float(words[3]), float(words[4]))
    spares = collections.defaultdict(list)
    with open(options.spares) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[6] not in kinds:
                sys.exit(f"spare picture: cluster {words[6]} of {words[0]} not in {options.clusters}")
            spares[kinds[words[6]][0]].append((float(words[2]), float(words[3])))
    if not spares:
        sys.exit(f"spare picture: no spare in {options.spares}")

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = pyplot.subplots(figsize=(12, 12 * height / width + 0.8), dpi=110)
    axes.scatter([x for x, y in registers], [y for x, y in registers], s=0.15, c="0.8", linewidths=0, label="registers")
    for x, y, w, h in macros:
        axes.add_patch(patches.Rectangle((x, y), w, h, fill=True, facecolor="0.93", edgecolor="0.4", linewidth=0.6))
    for name, (x0, y0, x1, y1) in regions:
        axes.add_patch(patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="tab:green",
                                         linewidth=1.0, linestyle="--"))
    total = 0
    for kind, places in sorted(spares.items()):
        total += len(places)
        clusters = sum(1 for value in kinds.values() if value[0] == kind)
        axes.scatter([x for x, y in places], [y for x, y in places], s=2.0, c=KINDS.get(kind, "black"), linewidths=0,
                     label=f"{kind.replace('_', ' ')}: {clusters} clusters")
    grid = next((value for value in kinds.values() if value[0] == "grid"), None)
    if grid:
        _, cx, cy = grid
        axes.add_patch(patches.Polygon([(cx - 25, cy), (cx, cy + 25), (cx + 25, cy), (cx, cy - 25)], fill=False,
                                       edgecolor="tab:blue", linewidth=0.7, linestyle=":"))
    axes.add_patch(patches.Rectangle((die[0], die[1]), width, height, fill=False, edgecolor="black", linewidth=0.8))
    axes.set_xlim(die[0] - 5, die[2] + 5)
    axes.set_ylim(die[1] - 5, die[3] + 5)
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    axes.set_ylabel("um")
    axes.set_title(f"{options.title}: {len(kinds)} clusters, {total} cells (dotted: 25 um reach of one cluster; "
                   "dashed: RC region)", fontsize=9)
    axes.legend(loc="upper right", fontsize=8, markerscale=4)
    figure.tight_layout()
    figure.savefig(options.output)
    print(f"spare picture: {total} spares of {len(kinds)} clusters drawn into {options.output}")


if __name__ == "__main__":
    main()
