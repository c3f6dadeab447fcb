#!/usr/bin/env python3
"""Stretches of free row where a whole spare cluster fits, with M2 tracks free above it.

A spare's input pins are reached from M2 through V1, and its tie net runs on M2 along the cluster.
Cells legalized one by one into the scattered free sites of a routed block spread a cluster over
several rows, and its tie net then crosses and moves many other nets. This script reads the routed
DEF of the start database, finds the free runs of row (no cell but fill) within a radius of the
planned cluster points, and writes every stretch in them that holds a cluster in one row, or in two
or three stacked rows (--widths), at a stride of sites,
whose row has at least --free-tracks of its six M2 tracks free of other nets along the whole
stretch, as "x y free_tracks" in um (lower left corner). The insertion stage puts each cluster
side by side into the nearest legal stretch.
"""
import argparse
import bisect
import collections
import re
import sys

from eco_hold_wires import PATCH, SEGMENT, VIA, read_nets

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
FILL = re.compile(r"^FILLER")
TRACK_BAND = 20  # DEF units inside a row's edge where no M2 signal track lies
TRACKS = (45, 81, 117, 153, 189, 225)  # the six M2 tracks of a row, in DEF units above its bottom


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
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("points", help="planned cluster points in um, x y a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs with the SIZE of every cell")
    parser.add_argument("--radius", type=float, required=True, help="um (Manhattan) around each point")
    parser.add_argument("--widths", type=float, nargs="+", required=True,
                        help="um of row that a cluster takes in each row when it stands in one, two, ... rows")
    parser.add_argument("--stride", type=int, default=2, help="sites between the starts of two stretches")
    parser.add_argument("--free-tracks", type=int, default=1, help="M2 tracks of six that must be free along a stretch")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    points = []
    with open(options.points) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                x, y = (float(value) * 1000 for value in line.split()[:2])
                points.append((x, y))
    if not points:
        sys.exit(f"spare sites: no point in {options.points}")
    radius = options.radius * 1000
    sizes = lef_sizes(options.lef)

    with open(options.def_file) as source:
        lines = source.read().split("\n")
    rows = {}
    cells = collections.defaultdict(list)
    unknown = set()
    for line in lines:
        match = ROW.match(line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.setdefault(y, []).append((x, count, step))
            continue
        match = COMPONENT.match(line)
        if match and not FILL.match(match.group(2)):
            if match.group(2) not in sizes:
                unknown.add(match.group(2))
                continue
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)), int(match.group(4))
            cells[y].append((x, x + width))
            if height > 270:
                for extra in range(270, height, 270):
                    cells[y + extra].append((x, x + width))
    macros = {name for name in unknown if not name.startswith("fakeram")}
    if macros:
        sys.exit(f"spare sites: no size for {sorted(macros)[:5]}")
    if not rows:
        sys.exit(f"spare sites: no rows in {options.def_file}")
    height = 270

    # M2 occupancy: for each row, the used tracks as (track y, x1, x2)
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    used = collections.defaultdict(list)
    row_bottoms = sorted(rows)

    def row_of(y):
        index = bisect.bisect_right(row_bottoms, y) - 1
        return row_bottoms[index] if index >= 0 and y < row_bottoms[index] + height else None

    for net in read_nets(lines, start, end):
        for line in net["wiring"]:
            text = line.strip()
            match = SEGMENT.match(text)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                if layer != "M2":
                    continue
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if y1 != y2:
                    continue
                row = row_of(y1)
                if row is not None:
                    used[row].append((y1, min(x1, x2) - 9, max(x1, x2) + 9))
                continue
            match = VIA.match(text)
            if match:
                layer, x, y, via = match.groups()
                if layer in ("M1", "M2"):
                    x, y = int(x), int(y)
                    row = row_of(y)
                    if row is not None:
                        used[row].append((y, x - 27, x + 27))
                continue
            match = PATCH.match(text)
            if match and match.group(1) == "M2":
                x, y = int(match.group(2)), int(match.group(3))
                row = row_of(y)
                if row is not None:
                    used[row].append((y, x + int(match.group(4)), x + int(match.group(6))))

    # Stretches: site-aligned pieces of row inside a free run, every --stride sites counted from the
    # row's origin, with the number of M2 tracks over them that no other net uses along the piece.
    def stretches(width):
        found = {}
        for y, x0, count, step in segments:
            centre_y = y + height / 2
            near = [point for point in points if abs(point[1] - centre_y) <= radius + height * len(options.widths)]
            if not near:
                continue
            taken = sorted(cells.get(y, []))
            edges = [x0]
            for left, right in taken:
                if right <= x0 or left >= x0 + count * step:
                    continue
                edges.extend([left, right])
            edges.append(x0 + count * step)
            wires = used.get(y, [])
            pitch = options.stride * step
            for run_left, run_right in zip(edges[0::2], edges[1::2]):
                if run_right - run_left < width:
                    continue
                first = x0 + -(-(run_left - x0) // pitch) * pitch
                for left in range(first, run_right - width + 1, pitch):
                    # The kit's cells leave no gap of a single site beside them.
                    if left - run_left == step or run_right - left - width == step:
                        continue
                    centre_x = left + width / 2
                    if not any(abs(px - centre_x) + abs(py - centre_y) <= radius + height * len(options.widths)
                               for px, py in near):
                        continue
                    busy = {track for track, x1, x2 in wires if x1 < left + width and x2 > left}
                    free_tracks = sum(1 for offset in TRACKS if y + offset not in busy)
                    if free_tracks >= options.free_tracks:
                        found[(left, y)] = free_tracks
        return found

    # Windows: a cluster in k rows takes the k-th width in each of k rows stacked from the bottom one,
    # at the same x; the free tracks of a window are the fewest of its rows.
    segments = [(y, x0, count, step) for y, spans in sorted(rows.items()) for x0, count, step in sorted(spans)]
    windows = []
    for k, width_um in enumerate(options.widths, start=1):
        pieces = stretches(round(width_um * 1000))
        for (left, y), free_tracks in pieces.items():
            stack = [pieces.get((left, y + n * height)) for n in range(k)]
            if all(value is not None for value in stack):
                windows.append((left, y, k, min(stack)))
    with open(options.output, "w") as report:
        report.write(f"# Free stretches for a cluster in 1 to {len(options.widths)} rows ({' '.join(str(w) for w in options.widths)} um "
                     f"a row) with {options.free_tracks} or more free M2 tracks, within {options.radius} um of {len(points)} points, "
                     f"written by scripts/spare_windows.py: x y rows free_tracks, x and y of the bottom row's start in um\n")
        for left, y, k, free_tracks in sorted(windows, key=lambda w: (w[2], w[1], w[0])):
            report.write(f"{left / 1000:.3f} {y / 1000:.3f} {k} {free_tracks}\n")
    counts = collections.Counter(window[2] for window in windows)
    print(f"spare windows: {', '.join(f'{counts[k]} in {k} row' + ('s' if k > 1 else '') for k in range(1, len(options.widths) + 1))}")


if __name__ == "__main__":
    main()
