#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist, NetlistError

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
FLOP_OUTPUT = "QN"


def register_base(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# CELL FUNCTIONS
# Output functions of the kit's combinational cells, from their Liberty files, as Python expressions
def read_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = {"1": "MASK", "0": "0"}.get(expression.strip(), expression)
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    if not functions:
        raise NetlistError("no cell functions read from the Liberty files")
    return functions


# SIGNATURES
# Every net is simulated on the same random values of the registers, ports and macro outputs behind
# it, which are drawn from their names, so that signatures compare across netlists. Three sets of
# values, with ones drawn at a half, nine tenths and one tenth, also tell apart wide AND and OR terms.
# Equal signatures are taken for equal functions only where the sign-off equivalence check proves the
# result afterwards.
WIDTH = 1024
MASK = (1 << WIDTH) - 1
DENSITIES = (0.5, 0.9, 0.1)


def leaf_value(name):
    values = []
    for density in DENSITIES:
        draw = random.Random(f"{name}/{density}")
        value = 0
        for _ in range(WIDTH):
            value = (value << 1) | (draw.random() < density)
        values.append(value)
    return tuple(values)


class Logic:
    def __init__(self, path, functions):
        self.path = path
        self.netlist = Netlist(path)
        self.functions = functions
        self.values = {}
        self.supports = {}
        self.registers = {name for name, (cell, _) in self.netlist.cells.items()
                          if SEQUENTIAL.match(cell) and not cell.startswith("ICG")}

    def driver(self, net):
        return self.netlist.drivers.get(net)

    # The kind of a net's source, and the nets that its value needs
    def key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1]), []
        source = self.driver(net)
        if source is None:
            if net in self.netlist.inputs:
                return ("port", net), []
            return ("undriven", net), []
        instance, pin = source
        cell, pins = self.netlist.cells[instance]
        if cell.startswith(("TIEHI", "TIELO")):
            return ("constant", "1" if cell.startswith("TIEHI") else "0"), []
        if SEQUENTIAL.match(cell) or cell not in self.functions:
            return ("register", instance, pin), []
        inputs = sorted((name, value) for name, value in pins.items() if name not in OUTPUTS)
        return ("gate", cell, pin, tuple(name for name, _ in inputs)), [value for _, value in inputs]

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            key, inputs = self.key(current)
            missing = [item for item in inputs if item not in self.values]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            self.values[current] = self.evaluate(key, inputs)
        return self.values[net]

    def evaluate(self, key, inputs):
        if key[0] == "constant":
            return tuple(MASK * int(key[1]) for _ in DENSITIES)
        if key[0] == "port":
            return leaf_value(f"port {key[1]}")
        if key[0] == "undriven":
            return leaf_value(f"undriven {key[1]}")
        if key[0] == "register":
            return leaf_value(f"{key[1]}/{key[2]}")
        _, cell, pin, names = key
        code = self.functions[cell].get(pin)
        if code is None:
            raise NetlistError(f"{self.path}: no function for pin {pin} of {cell}")
        result = []
        for index in range(len(DENSITIES)):
            scope = {name: self.values[net][index] for name, net in zip(names, inputs)}
            result.append(eval(code, {"MASK": MASK}, scope) & MASK)
        return tuple(result)

    # Registers, ports and undriven nets that a net's value depends on
    def support(self, net):
        if net not in self.supports:
            leaves = set()
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                key, inputs = self.key(current)
                if key[0] == "gate":
                    pending.extend(inputs)
                elif key[0] != "constant":
                    leaves.add(key)
            self.supports[net] = frozenset(leaves)
        return self.supports[net]

    # Cells between a net and the registers, ports and constants behind it, buffers included
    def cone(self, net):
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            key, inputs = self.key(current)
            if key[0] != "gate":
                continue
            cells.add(self.driver(current)[0])
            pending.extend(inputs)
        return cells

    def data_pins(self, register):
        cell, pins = self.netlist.cells[register]
        return {name: value for name, value in pins.items()
                if name not in OUTPUTS and name not in ("CLK", "SI", "SE")}

    def clock_net(self, register):
        return self.netlist.cells[register][1].get("CLK")


# DIFFERENCE OF TWO SYNTHESES
# A register differs when a data pin's function differs or it exists on one side only. A flop of
# another drive strength is no change. Clocks are
# compared by the registers that share each one, since clock-gate names are not kept.
def difference(old, new):
    changed = []
    for register in sorted(new.registers | old.registers):
        if register not in old.registers:
            changed.append((register, "added"))
        elif register not in new.registers:
            changed.append((register, "removed"))
        else:
            old_pins = old.data_pins(register)
            new_pins = new.data_pins(register)
            if set(old_pins) != set(new_pins) or any(old.value(old_pins[pin]) != new.value(new_pins[pin])
                                                     for pin in new_pins):
                changed.append((register, "logic"))
    return changed


def clock_groups(logic):
    groups = {}
    for register in logic.registers:
        groups.setdefault(logic.clock_net(register), set()).add(register)
    return groups


def clock_changes(old, new, registers):
    old_groups = clock_groups(old)
    new_groups = clock_groups(new)
    moved = []
    for register in registers:
        if register not in old.registers or register not in new.registers:
            continue
        before = old_groups[old.clock_net(register)] & new.registers
        after = new_groups[new.clock_net(register)] & old.registers
        if before != after:
            moved.append(register)
    return moved


# PATCH FOR THE DATABASE
# The cone of each changed register is taken from the new netlist. Where a net of the cone has the
# signature of a net in the layout netlist, that net is used and the search stops there. Every other
# gate is created under a new name. Register outputs are joined by register name.
class Patch:
    def __init__(self, new, layout, prefix):
        self.new = new
        self.layout = layout
        self.prefix = prefix
        self.layout_nets = {}
        for net in sorted(layout.netlist.drivers):
            if layout.key(net)[0][0] in ("gate", "register"):
                self.layout_nets.setdefault(layout.value(net), []).append(net)
        self.cells = {}
        self.nets = {}
        self.reused = {}
        self.outputs = {}

    # Of equal nets, buffered copies come first and the least loaded first among them, so that a new
    # load lands on a leaf of a buffer tree and not on the register or gate that drives its root.
    def preferred(self, nets):
        def rank(net):
            instance, _ = self.layout.driver(net)
            buffered = re.match(r"^(BUF|HB\d)", self.layout.netlist.cell_type(instance)) is not None
            return (not buffered, len(self.layout.netlist.loads.get(net, [])), net)
        return sorted(nets, key=rank)

    def source(self, net):
        # A net of equal signature is taken only when it reads the same registers and ports. A
        # redundant term elsewhere can match the signature and would bring in a long path.
        value = self.new.value(net)
        for found in self.preferred(self.layout_nets.get(value, [])):
            if self.layout.support(found) == self.new.support(net):
                self.reused[found] = self.reused.get(found, 0) + 1
                return ("old", found)
        key, _ = self.new.key(net)
        if key[0] == "register" and key[1] in self.layout.registers:
            raise NetlistError(f"register output {key[1]}/{key[2]} is not in the layout netlist")
        if key[0] == "register":
            if key[2] != FLOP_OUTPUT:
                raise NetlistError(f"new register {key[1]} is read at pin {key[2]}")
            self.outputs.setdefault(key[1], f"{self.prefix}_q_{len(self.outputs)}")
            return ("new", self.outputs[key[1]])
        if key[0] in ("port", "undriven", "constant"):
            raise NetlistError(f"{key[0]} {key[1]} has no net in the layout netlist")
        if net not in self.nets:
            self.nets[net] = f"{self.prefix}_net_{len(self.nets)}"
            instance, pin = self.new.driver(net)
            cell, pins = self.new.netlist.cells[instance]
            name = f"{self.prefix}_cell_{len(self.cells)}"
            self.cells[name] = {"master": cell, "from": instance, "pins": {pin: ("new", self.nets[net])}}
            for input_pin, value in sorted(pins.items()):
                if input_pin not in OUTPUTS:
                    self.cells[name]["pins"][input_pin] = self.source(value)
        return ("new", self.nets[net])


def layout_clock_sibling(new, layout, register):
    clock = new.clock_net(register)
    siblings = sorted(other for other in new.registers
                      if new.clock_net(other) == clock and other in layout.registers and other != register)
    if not siblings:
        raise NetlistError(f"no register of the layout shares the clock of {register} in the new netlist")
    same_base = [other for other in siblings if register_base(other) == register_base(register)]
    return (same_base or siblings)[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the frozen release")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the frozen database")
    parser.add_argument("--patch", required=True, help="patch for the database, as Tcl data")
    parser.add_argument("--report", required=True, help="difference table, in reStructuredText")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    options = parser.parse_args()

    try:
        functions = read_functions(options.liberty)
        old = Logic(options.old, functions)
        new = Logic(options.new, functions)
        layout = Logic(options.layout, functions)
        changed = difference(old, new)
        if not changed:
            raise NetlistError("the two syntheses have equal registers and logic")
        removed = [register for register, kind in changed if kind == "removed"]
        if removed:
            raise NetlistError(f"registers removed by the patch: {' '.join(removed)}")
        moved = clock_changes(old, new, [register for register, _ in changed])
        if moved:
            raise NetlistError(f"registers whose clock group changed: {' '.join(moved)}")

        patch = Patch(new, layout, options.prefix)
        connections = []
        clocks = []
        for register, kind in changed:
            for pin, net in sorted(new.data_pins(register).items()):
                connections.append((register, pin, patch.source(net)))
            if kind == "added":
                clocks.append((register, new.netlist.cell_type(register),
                               layout_clock_sibling(new, layout, register)))
    except (OSError, NetlistError) as error:
        sys.exit(f"eco cones: {error}")

    # OLD CONES
    # Gates of the layout that fed the changed registers' data pins, for the sweep of dead gates
    old_cone = set()
    for register, kind in changed:
        if kind != "added":
            for net in layout.data_pins(register).values():
                old_cone |= layout.cone(net)

    # ESTIMATES FOR THE ECO'S GOALS
    # The gates of the old cones that lose every load once the changed registers read their new
    # cones, and the nets whose pins change: new nets, reused nets, the old data nets, the nets of
    # the dead gates, and for each new flop its clock, scan enable and two scan links.
    reused = set(patch.reused)
    lost = {(register, pin) for register, kind in changed if kind != "added" for pin in layout.data_pins(register)}
    dead = set()
    grown = True
    while grown:
        grown = False
        for instance in sorted(old_cone - dead):
            cell, pins = layout.netlist.cells[instance]
            outputs = [net for name, net in pins.items() if name in OUTPUTS]
            alive = any(net in reused or net in layout.netlist.outputs or
                        any(load not in lost and load[0] not in dead for load in layout.netlist.loads.get(net, []))
                        for net in outputs)
            if not alive:
                dead.add(instance)
                lost |= {(instance, name) for name in pins if name not in OUTPUTS}
                grown = True
    old_nets = {layout.data_pins(register)[pin] for register, kind in changed if kind != "added"
                for pin in layout.data_pins(register)}
    dead_nets = {net for instance in dead for net in layout.netlist.cells[instance][1].values()}
    estimate_nets = len(patch.nets) + len(patch.outputs) + len(reused | old_nets | dead_nets) + 4 * len(clocks)
    estimate_added = len(patch.cells) + len(clocks)

    with open(options.patch, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from "
                  f"{options.old}, {options.new} and {options.layout}\n")
        for name, cell in patch.cells.items():
            pins = " ".join(f"{pin} {side} {tcl_word(net)}" for pin, (side, net) in sorted(cell["pins"].items()))
            out.write(f"cell {name} {cell['master']} {tcl_word(cell['from'])} {{{pins}}}\n")
        for register, cell, sibling in clocks:
            if register not in patch.outputs:
                sys.exit(f"eco cones: nothing reads the new register {register}")
            out.write(f"flop {tcl_word(register)} {cell} {tcl_word(sibling)} {patch.outputs[register]}\n")
        for register, pin, (side, net) in connections:
            out.write(f"data {tcl_word(register)} {pin} {side} {tcl_word(net)}\n")
        for instance in sorted(old_cone):
            out.write(f"old_cone {tcl_word(instance)}\n")

    # REPORT
    kinds = Counter(kind for _, kind in changed)
    new_cone = set()
    old_synth_cone = set()
    for register, kind in changed:
        for net in new.data_pins(register).values():
            new_cone |= new.cone(net)
        if kind != "added":
            for net in old.data_pins(register).values():
                old_synth_cone |= old.cone(net)
    figures = [
        ("registers added", kinds["added"]),
        ("registers with changed logic", kinds["logic"]),
        ("cone cells, patched synthesis", len(new_cone)),
        ("cone cells, 1.0 synthesis", len(old_synth_cone)),
        ("cells to create in the database", len(patch.cells)),
        ("layout nets reused at the cone's edge", len(patch.reused)),
        ("layout cells in the changed registers' cones", len(old_cone)),
        ("estimate: cells added", estimate_added),
        ("estimate: cells removed", len(dead)),
        ("estimate: nets routed again", estimate_nets),
    ]
    rule = "=" * 46 + "  " + "=" * 8
    lines = [rule, f"{'figure':<46}  count", rule]
    lines += [f"{name:<46}  {value}" for name, value in figures]
    lines += [rule, "",
        "=================================================  ========  ==========",
        "register                                           change    cone cells",
        "=================================================  ========  ==========",
    ]
    for register, kind in changed:
        cone = set()
        for net in new.data_pins(register).values():
            cone |= new.cone(net)
        lines.append(f"{register:<49}  {kind:<8}  {len(cone)}")
    lines.append("=================================================  ========  ==========")
    Path(options.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
