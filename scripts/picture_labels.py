#!/usr/bin/env python3
import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
from matplotlib import patches, pyplot  # noqa: E402

RAIL_COLOURS = {"VDD": "tab:red", "VDD_RC": "tab:orange", "VSS": "tab:blue"}
ROOM = 45.0


def read_labels(path):
    items = {"notch": None, "regions": [], "pins": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "area":
                items["area"] = [float(word) for word in words[1:5]]
            elif words[0] == "notch":
                items["notch"] = [float(word) for word in words[1:5]]
            elif words[0] == "region":
                items["regions"].append((words[1], [float(word) for word in words[2:6]]))
            elif words[0] == "pins":
                items["pins"].append((" ".join(words[5:]), [float(word) for word in words[1:5]]))
            else:
                raise ValueError(f"{path}: unreadable line {line.strip()}")
    if "area" not in items:
        raise ValueError(f"{path}: no area line")
    return items


def label_pins(axes, items):
    """Mark each interface's stretch of pins just outside its edge, and name it."""
    x0, y0, x1, y1 = items["area"]
    west = 0
    for name, (left, bottom, right, top) in items["pins"]:
        if right - left < 1.0 and left < x0 + 20:
            west += 1
            line = ([left - 3 * west, left - 3 * west], [bottom, top])
            text, align = (x0 - 6, (bottom + top) / 2), "right"
        elif top - bottom < 1.0 and bottom < y0 + 20:
            line = ([left, right], [bottom - 4, bottom - 4])
            text, align = ((left + right) / 2, y0 - 10), "center"
        elif top - bottom < 1.0 and top > y1 - 20:
            line = ([left, right], [top + 4, top + 4])
            text, align = ((left + right) / 2, y1 + 10), "center"
        else:
            line = ([left, right], [bottom, top])
            text, align = (right + 25, top + 25), "left"
        axes.plot(*line, color="white", linewidth=3, solid_capstyle="butt")
        axes.annotate(name, (sum(line[0]) / 2, sum(line[1]) / 2), xytext=text, ha=align, va="center", fontsize=11,
                      arrowprops={"arrowstyle": "-", "color": "black", "linewidth": 0.8})


def main():
    parser = argparse.ArgumentParser(description="Put names and bump sites on a picture of the layout.")
    parser.add_argument("--image", required=True)
    parser.add_argument("--labels", required=True, help="file of area, notch, region and pin lines")
    parser.add_argument("--bumps", help="bump list (site,net,x,y) whose pads are drawn")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        items = read_labels(args.labels)
        image = pyplot.imread(args.image)
    except (OSError, ValueError) as error:
        print(f"picture labels: {error}")
        return 1

    x0, y0, x1, y1 = items["area"]
    figure, axes = pyplot.subplots(figsize=(14, 10), dpi=110)
    axes.imshow(image, extent=(x0, x1, y0, y1), interpolation="antialiased")
    axes.set_xlim(x0 - ROOM * 2.2, x1 + ROOM * 0.4)
    axes.set_ylim(y0 - ROOM * 0.6, y1 + ROOM * 0.6)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title)

    if items["notch"]:
        left, bottom, right, top = items["notch"]
        axes.text((left + right) / 2, (bottom + top) / 2, "notch\ncompression engine", ha="center", va="center",
                  color="white", fontsize=14)
    for name, (left, bottom, right, top) in items["regions"]:
        axes.add_patch(patches.Rectangle((left, bottom), right - left, top - bottom, fill=False, edgecolor="white",
                                         linestyle="--", linewidth=1.5))
        axes.text(left + 2, top - 3, f"{name} region (VDD_RC)", ha="left", va="top", color="white", fontsize=12)

    label_pins(axes, items)

    if args.bumps:
        sites = {}
        with open(args.bumps, newline="") as stream:
            for row in csv.DictReader(stream):
                sites[row["site"]] = row["net"]
        if not sites:
            print(f"picture labels: {args.bumps} lists no bump")
            return 1
        for site, net in sorted(sites.items()):
            column, row = (int(part) for part in site.split("."))
            x = args.offset + column * args.pitch
            y = args.offset + row * args.pitch
            axes.add_patch(patches.Rectangle((x - args.pad / 2, y - args.pad / 2), args.pad, args.pad, fill=False,
                                             edgecolor=RAIL_COLOURS.get(net, "white"), linewidth=2.5))
            axes.text(x, y, net, ha="center", va="center", color="white", fontsize=10, fontweight="bold")

    figure.tight_layout()
    figure.savefig(args.out)
    print(f"picture labels: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
