#!/usr/bin/env python3
import argparse
import re
import sys

# Default widths of the routing layers, in DEF units (the kit's technology LEF at 1000 per um)
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
SEGMENT = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+{POINT}\s*;?$")
VIA = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+(\w+)\s*;?$")
PATCH = re.compile(rf"^(?:\+ ROUTED|NEW)\s+(M\d)\s+{POINT}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?$")


# Layers on which a wire can shut in a cell's pins: M1, and M2 with the vias between them
ACCESS_LAYERS = ("M1", "M2")


class HoldError(Exception):
    pass


# Wiring of a regular net as special wiring: each segment with its half-width ends drawn out, since
# special wires end flush, each patch as a path along whichever side gives an even width, and each
# via as it stands.
def special_wiring(lines, name, boxes=(), access_boxes=()):
    paths = []
    near = False
    for line in lines:
        text = line.strip()
        match = SEGMENT.match(text)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = WIDTHS[layer] // 2
            near = near or touches(boxes, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if layer in ACCESS_LAYERS:
                near = near or touches(access_boxes, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            if y1 == y2:
                low, high = sorted((x1, x2))
                paths.append(f"{layer} {WIDTHS[layer]} ( {low - half} {y1} ) ( {high + half} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                paths.append(f"{layer} {WIDTHS[layer]} ( {x1} {low - half} ) ( {x1} {high + half} )")
            else:
                raise HoldError(f"net {name}: diagonal segment: {text}")
            continue
        match = PATCH.match(text)
        if match:
            layer, x, y, left, bottom, right, top = match.groups()
            x, y = int(x), int(y)
            left, bottom, right, top = x + int(left), y + int(bottom), x + int(right), y + int(top)
            width, height = right - left, top - bottom
            if layer in ACCESS_LAYERS:
                near = near or touches(access_boxes, left, bottom, right, top)
            if height % 2 == 0:
                paths.append(f"{layer} {height} ( {left} {(bottom + top) // 2} ) ( {right} {(bottom + top) // 2} )")
            elif width % 2 == 0:
                paths.append(f"{layer} {width} ( {(left + right) // 2} {bottom} ) ( {(left + right) // 2} {top} )")
            else:
                raise HoldError(f"net {name}: patch of odd size: {text}")
            continue
        match = VIA.match(text)
        if match:
            layer, x, y, via = match.groups()
            if layer in ACCESS_LAYERS:
                near = near or touches(access_boxes, int(x) - 50, int(y) - 50, int(x) + 50, int(y) + 50)
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
            continue
        raise HoldError(f"net {name}: unread wiring: {text}")
    return paths, near


def touches(boxes, left, bottom, right, top):
    return any(left <= box[2] and right >= box[0] and bottom <= box[3] and top >= box[1] for box in boxes)


# Places of the router's markers, grown by a margin, in DEF units
def marker_boxes(report, margin):
    boxes = []
    with open(report) as text:
        for line in text:
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                left, bottom, right, top = (float(value) * 1000 for value in match.groups())
                boxes.append((left - margin, bottom - margin, right + margin, top + margin))
    return boxes


def read_nets(lines, start, end):
    nets = []
    current = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if text.startswith("- "):
            current = {"name": text.split()[1], "head": [lines[index]], "wiring": []}
            nets.append(current)
        elif text.startswith("+ ROUTED") or text.startswith("NEW"):
            current["wiring"].append(lines[index])
        elif current is not None:
            current["head"].append(lines[index])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("--route", required=True, help="nets to route, one name a line")
    parser.add_argument("--held", required=True, help="DEF in which every other routed net is held as fixed shapes")
    parser.add_argument("--release-near", nargs="*", help="router reports: nets with wires near their markers are routed too")
    parser.add_argument("--margin", type=float, default=2.0, help="um around each marker")
    parser.add_argument("--release-access", nargs="*",
                        help="boxes of cells whose pins had no access: nets with M1 or M2 wiring over them are routed too")
    parser.add_argument("--routed-list", required=True, help="every net that the held DEF leaves to route")
    options = parser.parse_args()

    with open(options.route) as names:
        routed = {line.strip().replace("\\", "") for line in names if line.strip()}
    with open(options.def_in) as source:
        lines = source.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
        special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
        nets = read_nets(lines, start, end)
        kept = []
        held = []
        found = set()
        released = []
        boxes = []
        for report in options.release_near or []:
            boxes += marker_boxes(report, options.margin * 1000)
        access_boxes = []
        for report in options.release_access or []:
            access_boxes += marker_boxes(report, 0)
        for net in nets:
            plain = net["name"].replace("\\", "")
            if plain in routed:
                found.add(plain)
                head = [line for line in net["head"] if line.strip() != ";"]
                head[-1] = head[-1].rstrip().rstrip(";").rstrip() + " ;"
                kept.append(head)
            elif net["wiring"]:
                paths, near = special_wiring(net["wiring"], net["name"], boxes, access_boxes)
                if near:
                    found.add(plain)
                    released.append(plain)
                    head = [line for line in net["head"] if line.strip() != ";"]
                    head[-1] = head[-1].rstrip().rstrip(";").rstrip() + " ;"
                    kept.append(head)
                    continue
                head = [line.rstrip().rstrip(";").rstrip() for line in net["head"] if line.strip() not in (";", "")]
                body = [f"      + ROUTED {paths[0]}"] + [f"      NEW {path}" for path in paths[1:]]
                body[-1] += " ;"
                held.append(head + body)
            else:
                kept.append(net["head"])
        missing = routed - set(found)
        if missing:
            raise HoldError(f"{len(missing)} nets to route are not in the DEF, first {sorted(missing)[0]}")
    except (HoldError, StopIteration, KeyError) as error:
        sys.exit(f"eco hold wires: {error}")

    special_count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + len(held)} ;")
    out += lines[special_start + 1:special_end]
    for entry in held:
        out += entry
    out += lines[special_end:start]
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out += entry
    out += lines[end:]
    with open(options.held, "w") as target:
        target.write("\n".join(out))
    with open(options.routed_list, "w") as target:
        target.write("\n".join(sorted(found)) + "\n")
    print(f"eco hold wires: {len(held)} nets held as fixed shapes, {len(found)} to route "
          f"({len(released)} of them near the router's markers), "
          f"{len(kept) - len(found)} others without wires")


if __name__ == "__main__":
    main()
