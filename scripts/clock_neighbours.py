#!/usr/bin/env python3
"""Wires of rewired nets that run beside a clock net, as routing blockages for the next round.

A new wire on the track next to a clock wire adds coupling to the clock net and moves the arrival of
every register below it. Reads the clock nets' wiring from the DEF before routing (nets with USE
CLOCK), the rewired nets' wiring from a round's routed DEF, and writes one blockage a line
(LAYER left bottom right top, DEF units) over each stretch of a rewired wire that runs parallel to a
clock wire one track away or closer for at least --min-length um. Exits 3 when it finds one, and 1
on an error.
"""
import argparse
import re
import sys

PITCHES = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(statement):
    found = []
    for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", statement):
        match = re.match(r"\s*(M\d)\s", part)
        if not match:
            continue
        part = re.sub(r"RECT\s*\([^)]*\)\s*\([^)]*\)", "", part)
        last = None
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                found.append((match.group(1), last, (x, y)))
            last = (x, y)
    return found


def net_wiring(path, wanted):
    """{net: segments} of the regular nets that wanted(name, head) accepts."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                lines = []
            if name is not None:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(lines)
                    if wanted(name, text):
                        nets[name] = segments(text)
                    name = None
    if not inside:
        raise SystemExit(f"{path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("clock_def", help="DEF whose USE CLOCK nets give the clock wiring")
    parser.add_argument("routed_def", help="a round's routed DEF")
    parser.add_argument("--nets", required=True, help="rewired nets, one a line")
    parser.add_argument("--min-length", type=float, default=1.0, help="um of parallel run that counts")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.nets) as listing:
        rewired = {line.strip() for line in listing if line.strip()}
    clocks = net_wiring(options.clock_def, lambda name, text: "USE CLOCK" in text and name not in rewired)
    if not clocks:
        raise SystemExit(f"{options.clock_def} has no clock net with wiring")
    routed = net_wiring(options.routed_def, lambda name, text: name in rewired)
    missing = rewired - set(routed)
    if missing:
        raise SystemExit(f"{len(missing)} rewired nets are not in {options.routed_def}, first {sorted(missing)[0]}")

    by_layer = {}
    for name, wires in clocks.items():
        for layer, start, end in wires:
            by_layer.setdefault(layer, []).append((name, start, end))
    blockages = []
    for name, wires in sorted(routed.items()):
        for layer, (x1, y1), (x2, y2) in wires:
            if layer not in PITCHES:
                continue
            for clock, (cx1, cy1), (cx2, cy2) in by_layer.get(layer, []):
                if y1 == y2 and cy1 == cy2 and abs(y1 - cy1) <= PITCHES[layer]:
                    low, high = max(min(x1, x2), min(cx1, cx2)), min(max(x1, x2), max(cx1, cx2))
                    box = (low, y1 - WIDTHS[layer] // 2, high, y1 + WIDTHS[layer] // 2)
                elif x1 == x2 and cx1 == cx2 and abs(x1 - cx1) <= PITCHES[layer]:
                    low, high = max(min(y1, y2), min(cy1, cy2)), min(max(y1, y2), max(cy1, cy2))
                    box = (x1 - WIDTHS[layer] // 2, low, x1 + WIDTHS[layer] // 2, high)
                else:
                    continue
                if high - low >= options.min_length * 1000:
                    blockages.append((layer, box, name, clock, (high - low) / 1000))
    with open(options.output, "w") as target:
        for layer, box, name, clock, length in blockages:
            target.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]} {name} {clock} {length:.1f}\n")
    for layer, box, name, clock, length in blockages:
        print(f"clock neighbour: {name} runs {length:.1f} um beside {clock} on {layer}")
    print(f"clock neighbours: {len(blockages)} stretches of {len({b[2] for b in blockages})} rewired nets "
          f"beside {len({b[3] for b in blockages})} clock nets")
    sys.exit(3 if blockages else 0)


if __name__ == "__main__":
    main()
