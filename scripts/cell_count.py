#!/usr/bin/env python3
"""Cells and registers of a synthesized netlist by unit, and the change against an older netlist."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, OUTPUT_PINS
from units import UNIT_NAMES, attribute, unit_of_name, SWITCHED_UNITS

REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
RESULTS = re.compile(r"^(cells|registers) (\d+)$", re.M)
ENGINE_MODULE = re.compile(r"^=== ptu_rc_engine ===\n(?:.*\n)*?\s*(\d+)\s+[\d.]+ cells$", re.M)


def count(path):
    netlist = Netlist(path)
    cells = {}
    for name, (cell, connections) in netlist.cells.items():
        outputs = [net for pin, net in connections.items() if pin.split("[")[0] in OUTPUT_PINS]
        inputs = [net for pin, net in connections.items() if pin.split("[")[0] not in OUTPUT_PINS]
        cells[name] = (inputs, outputs)
    loads = {net: [instance for instance, _ in pins] for net, pins in netlist.loads.items()}
    for port in netlist.outputs:
        loads.setdefault(port, []).append(("port", port))
    drivers = {net: instance for net, (instance, _) in netlist.drivers.items()}
    # The engine is kept as a module, so its cells are exactly those named under its path
    units = attribute(cells, loads, drivers, lambda name: unit_of_name(name) in SWITCHED_UNITS)

    table = {unit: [0, 0] for unit in UNIT_NAMES}
    for name, unit in units.items():
        table[unit][0] += 1
        if REGISTER.match(netlist.cell_type(name)):
            table[unit][1] += 1
    return table


# Synthesis writes its own totals beside the netlist, and the engine's count as a module of its own;
# the unit table must add up to both
def check_totals(path, table):
    folder = Path(path).parent
    totals = {name: int(value) for name, value in RESULTS.findall((folder / "results.rpt").read_text())}
    counted = {"cells": sum(row[0] for row in table.values()), "registers": sum(row[1] for row in table.values())}
    for name, value in counted.items():
        if totals.get(name) != value:
            raise NetlistError(f"{folder}/results.rpt: {name} {totals.get(name)}, the units add up to {value}")
    engine = ENGINE_MODULE.search((folder / "cells.rpt").read_text())
    switched = sum(table[unit][0] for unit in SWITCHED_UNITS)
    if engine and int(engine.group(1)) != switched:
        raise NetlistError(f"{folder}/cells.rpt: ptu_rc_engine has {engine.group(1)} cells, "
                           f"the engine's units {switched}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of synthesis, with results.rpt beside it")
    parser.add_argument("--before", help="an older netlist of the same design, with its results.rpt")
    args = parser.parse_args()

    try:
        after = count(args.netlist)
        check_totals(args.netlist, after)
        before = None
        if args.before:
            before = count(args.before)
            check_totals(args.before, before)
    except (OSError, NetlistError, ValueError) as error:
        print(f"cell count: {error}")
        return 1

    rows = [unit for unit in UNIT_NAMES if after[unit][0] or (before and before[unit][0])]
    header = f"{'unit':22} {'cells':>7} {'registers':>9}"
    if before:
        header += f" {'cells before':>12} {'registers before':>16} {'added cells':>11} {'added registers':>15}"
    print(f"netlist: {args.netlist}")
    if before:
        print(f"before:  {args.before}")
    print(header)
    for unit in rows + ["total"]:
        if unit == "total":
            cells, registers = (sum(row[i] for row in after.values()) for i in (0, 1))
        else:
            cells, registers = after[unit]
        line = f"{unit:22} {cells:7d} {registers:9d}"
        if before:
            if unit == "total":
                old_cells, old_registers = (sum(row[i] for row in before.values()) for i in (0, 1))
            else:
                old_cells, old_registers = before[unit]
            line += f" {old_cells:12d} {old_registers:16d} {cells - old_cells:+11d} {registers - old_registers:+15d}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
