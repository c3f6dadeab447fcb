#!/usr/bin/env python3
"""Picture of the spares that release 1.3 took and of its new wires over the layout.

Reads the final DEF (die, macros, components and the wiring of the rewired nets), the macro LEF, the
list of spares that the mapping took and the list of nets that it rewired. Registers are grey, the
spares left for later fixes light blue, the taken spares coloured by type, and the rewired nets'
wires black. The title names the run.
"""
import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
from matplotlib import collections, patches, pyplot  # noqa: E402

COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"^DIEAREA\s+(.*);")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
COLOURS = {"flop": "tab:red", "delay": "tab:orange", "buf": "tab:green", "inv": "tab:purple",
           "nand2": "tab:blue", "nor2": "tab:cyan", "and2": "tab:olive", "aoi22": "tab:brown",
           "oai22": "tab:pink", "xnor2": "tab:gray"}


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


def wire_segments(statement, scale):
    """Segments of one DEF wiring statement: a layer, then points where '*' repeats a coordinate."""
    segments = []
    for part in re.split(r"\bNEW\b", statement):
        last = None
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            if last is not None and (x, y) != last:
                segments.append((last, (x, y)))
            last = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="spares taken: spare type cell cluster element reach")
    parser.add_argument("--spares", required=True, help="spares left: name cell x y domain leaf cluster")
    parser.add_argument("--nets", required=True, help="rewired nets, one a line")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = {}
    with open(args.used) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                used[words[0]] = words[1]
    left = set()
    with open(args.spares) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                left.add(line.split()[0])
    with open(args.nets) as listing:
        nets = {line.strip() for line in listing if line.strip()}
    sizes = macro_sizes(args.macro_lef)

    scale = 1000.0
    die = None
    places = {}
    macros = []
    segments = []
    section = None
    net_name = None
    statement = []
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", DIEAREA.match(line).group(1))]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name] = (int(x) / scale, int(y) / scale, master)
                    if master in sizes:
                        macros.append((int(x) / scale, int(y) / scale) + sizes[master])
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net_name = line.split()[1]
                    statement = []
                if net_name in nets:
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        segments.extend(wire_segments(" ".join(statement), scale))
                        net_name = None
    if die is None:
        sys.exit(f"{args.def_file} has no DIEAREA")
    missing = [name for name in used if name not in places]
    if missing:
        sys.exit(f"{len(missing)} taken spares are not in the DEF, the first {missing[0]}")
    if not segments:
        sys.exit("none of the rewired nets has wiring in the DEF")

    figure, axes = pyplot.subplots(figsize=(11, 7))
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    registers = [(x, y) for name, (x, y, master) in places.items() if master.startswith("SDF") and name not in used]
    axes.scatter([p[0] for p in registers], [p[1] for p in registers], s=0.05, color="0.8", rasterized=True)
    for x, y, width, height in macros:
        axes.add_patch(patches.Rectangle((x, y), width, height, fill=False, color="0.4", linewidth=0.6))
    spare_places = [places[name][:2] for name in left if name in places]
    axes.scatter([p[0] for p in spare_places], [p[1] for p in spare_places], s=0.4, color="lightsteelblue",
                 rasterized=True, label=f"spares left ({len(spare_places)})")
    axes.add_collection(collections.LineCollection(segments, colors="black", linewidths=0.4))
    for kind in sorted({kind for kind in used.values()}):
        points = [places[name][:2] for name, each in used.items() if each == kind]
        axes.scatter([p[0] for p in points], [p[1] for p in points], s=9, color=COLOURS.get(kind, "black"),
                     label=f"{kind} ({len(points)})", zorder=3)
    axes.set_title(args.title, fontsize=9)
    axes.set_xlabel("um")
    axes.legend(loc="upper right", fontsize=7, markerscale=1.5)
    figure.tight_layout()
    figure.savefig(args.output, dpi=150)
    print(f"{args.output}: {len(used)} taken spares, {len(nets)} rewired nets, {len(segments)} wire segments")


if __name__ == "__main__":
    main()
