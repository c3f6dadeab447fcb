#!/usr/bin/env python3
"""Split of each rail's peak-window power by function and by place, and the grid's resistance budget."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import OUTPUT_PINS
from units import UNIT_NAMES, attribute, unit_of_name

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
RC_PREFIX = "u_ctrl.u_rc_engine"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


# Placement, the RC group, connectivity and clock nets of the final DEF
def read_def(path):
    places = {}
    group = set()
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    loads = defaultdict(list)
    drivers = {}
    clock_drivers = set()
    section = None
    header = ""
    scale = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("GROUPS "):
                    section = "groups"
                continue
            if line.startswith("END "):
                if section == "nets" and header:
                    read_net(header, inputs, outputs, loads, drivers, clock_drivers)
                section = None
                header = ""
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    raise InputError(f"{path}: unreadable component: {line.strip()[:100]}")
                places[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                # A net's connections and its USE come before its wiring
                if line.startswith("    - "):
                    if header:
                        read_net(header, inputs, outputs, loads, drivers, clock_drivers)
                    header = line
                elif header and "+ USE" not in header and "+ ROUTED" not in line:
                    header += line
            elif section == "groups":
                words = line.replace(";", " ").split()
                if words[:2] == ["-", "RC"]:
                    section = "rc group"
                    words = words[2:]
                group.update(plain(word) for word in words if word not in ("+", "REGION", "RC"))
            elif section == "rc group":
                words = line.replace(";", " ").split()
                group.update(plain(word) for word in words if word not in ("+", "REGION", "RC"))
                if ";" in line:
                    section = "groups"
    if scale is None or not places:
        raise InputError(f"{path}: no UNITS or no placed COMPONENTS")
    if not loads:
        raise InputError(f"{path}: no NETS")
    if not group:
        raise InputError(f"{path}: no RC group")
    places = {name: (cell, x / scale, y / scale) for name, (cell, x, y) in places.items()}
    cells = {name: (inputs.get(name, []), outputs.get(name, []))
             for name in places if name in inputs or name in outputs}
    return places, group, cells, loads, drivers, clock_drivers


def read_net(header, inputs, outputs, loads, drivers, clock_drivers):
    words = header.split()
    net = plain(words[1])
    for instance, pin in CONNECTION.findall(header[header.index(words[1]) + len(words[1]):].split("+ USE")[0]):
        if instance == "PIN":
            loads[net].append(("port", plain(pin)))
            continue
        instance = plain(instance)
        pin = plain(pin)
        if is_output(pin):
            outputs[instance].append(net)
            drivers[net] = instance
        else:
            inputs[instance].append(net)
            loads[net].append(instance)
    if "+ USE CLOCK" in header and net in drivers:
        clock_drivers.add(drivers[net])


def read_instances(path):
    rows = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != TSV_HEADER:
            raise InputError(f"{path}: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            try:
                rows[words[0]] = (words[1], *(1e3 * float(word) for word in words[2:6]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row: {line.strip()}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_bumps(path):
    sites = defaultdict(set)
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["site", "net", "x", "y"]:
            raise InputError(f"{path}: header is not site,net,x,y")
        for row in reader:
            sites[row["net"]].add(row["site"])
    return {net: len(names) for net, names in sites.items()}


def read_voltages(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if [word.strip() for word in next(reader, [])] != VOLTAGE_HEADER:
            raise InputError(f"{path}: header is not {','.join(VOLTAGE_HEADER)}")
        points = []
        for number, row in enumerate(reader, 2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row {row}")
    if not points:
        raise InputError(f"{path}: no voltages")
    return points


# Rows of (label, mW, mW in the strip or None)
def table(title, rows):
    print(title)
    total = sum(row[1] for row in rows)
    in_strip = None if rows[0][2] is None else sum(row[2] for row in rows)
    width = max(len(row[0]) for row in rows)
    print(f"  {'':{width}}  {'mW':>8}  {'share':>6}" + ("" if in_strip is None else f"  {'in the strip':>12}"))
    for label, value, strip in rows + [("total", total, in_strip)]:
        line = f"  {label:{width}}  {value:8.2f}  {100 * value / total if total else 0:5.1f}%"
        print(line if strip is None else f"{line}  {strip:12.2f}")
    print()
    return total, in_strip


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF that sign-off analyzed")
    parser.add_argument("--bumps", required=True, help="bumps.csv of the power-grid stage")
    parser.add_argument("--ir", help="sign-off's ir folder, for the present drop of each rail")
    parser.add_argument("--macro", default="fakeram_256x128")
    # Sign-off adds power.macro_mw to each SRAM on top of the Liberty power in its instance report.
    parser.add_argument("--macro-mw", type=float, default=3.0, help="added to each SRAM, as sign-off does")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="static drop at the peak, % of the supply")
    # The always-on rows below the RC region, by cell origin
    parser.add_argument("--strip-x", type=float, default=254.2, help="um, cells east of this")
    parser.add_argument("--strip-y", type=float, default=11.07, help="um, cells south of this")
    args = parser.parse_args()

    try:
        places, group, cells, loads, drivers, clock_drivers = read_def(args.layout)
        power = read_instances(args.instances)
        bumps = read_bumps(args.bumps)
    except (OSError, InputError) as error:
        print(f"power split: {error}")
        return 1
    missing = [name for name in power if name not in places]
    if missing:
        print(f"power split: the DEF lacks {len(missing)} of the power report's instances, such as {missing[0]}")
        return 1

    def switched(name):
        return name in group or name.startswith(RC_PREFIX)

    units = attribute(cells, loads, drivers, switched)

    def unit_of(name):
        return units.get(name) or unit_of_name(name) or "unattributed"

    # FUNCTION AND PLACE OF EVERY MILLIWATT
    # A flop's internal power holds its clock pin's power, which the report does not separate
    # from the rest, so the flops' row is an upper bound of their clock power.
    by_rail = {"VDD": defaultdict(float), "VDD_RC": defaultdict(float)}
    strip = defaultdict(float)
    macros = {"VDD": 0, "VDD_RC": 0}
    for name, (cell, internal, switching, leakage, total) in power.items():
        rail = "VDD_RC" if switched(name) else "VDD"
        _, x, y = places[name]
        in_strip = rail == "VDD" and x >= args.strip_x and y < args.strip_y
        parts = []
        if cell == args.macro:
            macros[rail] += 1
            parts.append(("SRAMs", total + args.macro_mw))
        elif CLOCK_GATE.match(cell):
            parts.append(("clock gates", total))
        elif name in clock_drivers:
            parts.append(("clock buffers and inverters", total))
        elif FLOP.match(cell):
            parts.append(("flops, internal power", internal))
            parts.append((unit_of(name), switching + leakage))
        else:
            parts.append((unit_of(name), total))
        for label, milliwatts in parts:
            by_rail[rail][label] += milliwatts
            if in_strip:
                strip[label] += milliwatts
    if macros != {"VDD": 8, "VDD_RC": 2}:
        print(f"power split: expected 8 SRAMs on VDD and 2 on VDD_RC, found {macros}")
        return 1

    order = ["SRAMs", "clock buffers and inverters", "clock gates", "flops, internal power"] + UNIT_NAMES
    print(f"power split of {args.instances} on {args.layout}, {args.macro_mw} mW added to each SRAM")
    print()
    print(f"The strip holds the always-on cells with their origin at x >= {args.strip_x} um "
          f"and y < {args.strip_y} um.")
    print("Unit rows hold the logic, and the switching and leakage power of the unit's flops.")
    print()
    totals = {}
    for rail, parts in by_rail.items():
        rows = [(label, parts[label], strip.get(label, 0.0) if rail == "VDD" else None)
                for label in order if label in parts]
        totals[rail], in_strip = table(f"{rail} by function", rows)
        if rail == "VDD":
            strip_total = in_strip

    # GRID BUDGET
    limit_mv = 1e3 * args.supply * args.limit_pct / 100
    currents = {rail: total / args.supply for rail, total in totals.items()}
    currents["VSS"] = sum(currents.values())
    print(f"grid budget at {args.limit_pct}% of {args.supply} V = {limit_mv:.1f} mV at the peak")
    print(f"  {'rail':6}  {'current':>10}  {'bumps':>5}  {'per bump':>10}  {'rail R':>9}  {'bump R':>8}")
    for rail in ("VDD", "VDD_RC", "VSS"):
        count = bumps.get(rail, 0)
        if not count:
            print(f"power split: no {rail} bump in {args.bumps}")
            return 1
        current = currents[rail]
        print(f"  {rail:6}  {current:7.1f} mA  {count:5d}  {current / count:7.1f} mA  "
              f"{1e3 * limit_mv / current:6.1f} mohm  {limit_mv / (current / count):5.3f} ohm")
    strip_current = strip_total / args.supply
    if strip_current <= 0:
        print("power split: no power in the strip")
        return 1
    print(f"  strip  {strip_current:7.1f} mA, {limit_mv / strip_current:.3f} ohm from its bump at the limit")
    print()

    # PRESENT DROP
    if args.ir:
        try:
            for rail in ("VDD", "VDD_RC", "VSS"):
                points = read_voltages(Path(args.ir) / f"{rail}.voltage.csv")
                level = 0.0 if rail == "VSS" else args.supply
                worst = max(abs(level - volts) for _, _, volts in points)
                print(f"{rail} worst drop {1e3 * worst:.1f} mV ({100 * worst / args.supply:.2f}%), "
                      f"{1e6 * worst / currents[rail]:.1f} mohm over the rail's current")
                if rail != "VDD":
                    continue
                profile = defaultdict(float)
                outside = 0.0
                entry = 0.0
                for x, y, volts in points:
                    drop = 1e3 * (args.supply - volts)
                    if x >= args.strip_x and y < args.strip_y:
                        column = int((x - args.strip_x) // 10)
                        profile[column] = max(profile[column], drop)
                        if x < args.strip_x + 2:
                            entry = max(entry, drop)
                    else:
                        outside = max(outside, drop)
                if not profile:
                    print("power split: no VDD voltage in the strip")
                    return 1
                print(f"  VDD outside the strip: worst {outside:.1f} mV")
                print(f"  VDD at the strip's west end (2 um): worst {entry:.1f} mV, so the strip adds "
                      f"{max(profile.values()) - entry:.1f} mV with {strip_current:.2f} mA, "
                      f"{(max(profile.values()) - entry) / strip_current:.2f} ohm; "
                      f"{(limit_mv - entry) / strip_current:.2f} ohm would meet the limit")
                print("  VDD in the strip, worst drop by 10 um of x:")
                for column in sorted(profile):
                    start = args.strip_x + 10 * column
                    print(f"    x {start:6.1f} to {start + 10:6.1f} um: {profile[column]:5.1f} mV")
        except (OSError, InputError) as error:
            print(f"power split: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
