#!/usr/bin/env python3
import argparse
import os
import re
import sys

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "CORE ANTENNACELL"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def platform_lefs(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    lefs.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    return lefs


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(3).split(";") if s.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    design["rows"] = [
        tuple(int(v) for v in m.groups())
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    ]
    parts = sections(text)

    design["components"] = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            status = status or "UNPLACED"
            design["components"][name] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) if x else None, "y": int(y) if y else None,
            }

    design["pins"] = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "special": special,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    design["blockages"] = []
    for statement in parts.get("BLOCKAGES", []):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            kind = match.group(2) or "PLACEMENT"
            design["blockages"].append((kind, tuple(int(v) for v in match.groups()[2:])))

    design["regions"] = {}
    for statement in parts.get("REGIONS", []):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)", statement, re.S)
        if match:
            kind = re.search(r"TYPE (\w+)", match.group(6))
            design["regions"][match.group(1)] = {
                "box": tuple(int(v) for v in match.groups()[1:5]),
                "type": kind.group(1) if kind else "",
            }

    design["groups"] = {}
    for statement in parts.get("GROUPS", []):
        words = statement.split()
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        design["groups"][words[1]] = set(members)

    design["nets"] = {}
    for statement in parts.get("NETS", []):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def l_core(design):
    """Core rectangle and the notch, from the rows and the placement blockage at the die's corner.

    The rows are cut around macros, the region and the notch, so only the lowest and leftmost
    rows give the core margin, which is the same on every side.
    """
    die = design["die"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = die[2] - (x0 - die[0])
    y1 = die[3] - (y0 - die[1])
    notch = None
    for kind, box in design["blockages"]:
        if kind == "PLACEMENT" and box[2] == die[2] and box[3] == die[3]:
            notch = box
    if notch is None:
        raise ValueError("no placement blockage at the die's northeast corner")
    area = (x1 - x0) * (y1 - y0)
    area -= max(0, x1 - max(notch[0], x0)) * max(0, y1 - max(notch[1], y0))
    return (x0, y0, x1, y1), notch, area


def utilization(design, masters):
    dbu = design["dbu"]
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"] in PHYSICAL_CLASSES or master["name"].startswith(PHYSICAL_PREFIXES):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if missing:
        raise ValueError(f"masters missing from the LEF files: {sorted(missing)[:5]}")
    core, notch, core_area = l_core(design)
    core_area /= dbu * dbu
    return {
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "l_core_area_um2": core_area,
        "utilization_pct": 100.0 * (cell_area + macro_area) / core_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Standard-cell and macro area over the L-shaped core of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        sys.exit("utilization: set PLATFORM_DIR or give --platform")
    masters = read_lef(platform_lefs(args.platform))
    result = utilization(read_def(args.def_file), masters)
    for key, value in result.items():
        print(f"{key} {value:.2f}")


if __name__ == "__main__":
    main()
