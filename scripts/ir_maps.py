#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [word.strip() for word in next(reader, [])]
        if header != HEADER:
            raise InputError(f"{path}: header is not {','.join(HEADER)}")
        points = []
        for number, row in enumerate(reader, 2):
            try:
                points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row {row}")
    if not points:
        raise InputError(f"{path}: no voltages")
    return points


def die_outline(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not area:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area[1])
    corners = [(int(x) / int(units[1]), int(y) / int(units[1])) for x, y in points]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return corners + corners[:1]


def main():
    parser = argparse.ArgumentParser(description="A static IR drop map for each rail, worst drop marked.")
    parser.add_argument("--ir", required=True, help="folder of sign-off's NET.voltage.csv files")
    parser.add_argument("--supply", action="append", required=True, help="NET=VOLTS, 0 for a ground net")
    parser.add_argument("--nominal", type=float, default=0.7, help="supply that the percentages refer to")
    parser.add_argument("--def", dest="layout", help="DEF whose die outline is drawn")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="put in front of each picture's name")
    args = parser.parse_args()

    supplies = {net: float(volts) for net, volts in (item.split("=", 1) for item in args.supply)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        files = {net: Path(args.ir) / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv") for net in supplies}
        rails = {net: read_voltages(path) for net, path in files.items()}
        outline = die_outline(args.layout) if args.layout else None
    except (OSError, InputError) as error:
        print(f"ir maps: {error}")
        return 1

    try:
        import matplotlib
        matplotlib.use("Agg")
        from matplotlib import pyplot
    except ImportError:
        print("ir maps: matplotlib is not installed (pip install matplotlib)")
        return 2

    print("| rail | points | worst drop (mV) | of 0.7 V | at (um) | instance |")
    print("|---|---|---|---|---|---|")
    for net, points in rails.items():
        drops = [1e3 * abs(volts - supplies[net]) for _, _, _, volts in points]
        worst = max(range(len(points)), key=drops.__getitem__)
        name, x, y, _ = points[worst]
        share = 100 * drops[worst] / (1e3 * args.nominal)

        figure, axes = pyplot.subplots(figsize=(9, 6.5), dpi=120)
        if outline:
            axes.plot(*zip(*outline), color="black", linewidth=0.8)
        shown = axes.scatter([p[1] for p in points], [p[2] for p in points], c=drops, s=1.5, cmap="viridis",
                             linewidths=0)
        axes.plot([x], [y], marker="x", color="red", markersize=14, markeredgewidth=2.5)
        axes.annotate(f"{drops[worst]:.2f} mV", (x, y), xytext=(8, 8), textcoords="offset points", color="red",
                      fontsize=11, fontweight="bold")
        axes.set_title(f"{net}: static IR drop, worst {drops[worst]:.2f} mV ({share:.2f}% of {args.nominal:g} V) "
                       f"at ({x:.1f}, {y:.1f}) um")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")
        axes.set_aspect("equal")
        figure.colorbar(shown, ax=axes, label="drop (mV)", shrink=0.8)
        figure.tight_layout()
        picture = out / f"{args.prefix}{net}.png"
        figure.savefig(picture)
        pyplot.close(figure)
        print(f"| {net} | {len(points)} | {drops[worst]:.2f} | {share:.2f}% | ({x:.1f}, {y:.1f}) | {name} |")

    print(f"ir maps: {', '.join(str(out / f'{args.prefix}{net}.png') for net in rails)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
