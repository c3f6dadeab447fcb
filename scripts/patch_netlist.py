#!/usr/bin/env python3
"""Apply a patch in the trial's records (cell, flop, data) to a flat netlist, as logic: each patch gate
becomes a cell of its master, each new register a flop on its sibling's clock net, and each data record
moves one input pin to its new net. The result is for the equivalence check; the layout takes the same
records onto spare cells (flow/eco3_map.tcl)."""

import argparse
import re
import sys

from netlist import Netlist, NetlistError


def records(path):
    """The patch's records as Tcl-style word lists; braces group a word."""
    result = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = []
            position = 0
            while position < len(line):
                if line[position].isspace():
                    position += 1
                elif line[position] == "{":
                    depth, end = 0, position
                    while True:
                        depth += {"{": 1, "}": -1}.get(line[end], 0)
                        if depth == 0:
                            break
                        end += 1
                        if end == len(line):
                            raise NetlistError(f"{path}:{number}: unbalanced braces")
                    words.append(line[position + 1:end])
                    position = end + 1
                else:
                    end = position
                    while end < len(line) and not line[end].isspace():
                        end += 1
                    words.append(line[position:end])
                    position = end
            result.append((number, words))
    return result


def pin_triples(text):
    words = re.findall(r"\{[^}]*\}|\S+", text)
    words = [word.strip("{}") for word in words]
    if len(words) % 3:
        raise NetlistError(f"pin list is not in threes: {text}")
    return [tuple(words[i:i + 3]) for i in range(0, len(words), 3)]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("target")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    with open(args.netlist) as source:
        text = source.read()

    cells, flops, data = [], [], []
    for number, words in records(args.patch):
        kind = words[0]
        if kind == "cell" and len(words) == 5:
            cells.append((words[1], words[2], pin_triples(words[4])))
        elif kind == "flop" and len(words) == 5:
            flops.append(words[1:])
        elif kind == "data" and len(words) == 5:
            data.append(words[1:])
        elif kind in ("old_cone", "weight", "anchor"):
            continue
        else:
            print(f"{args.patch}:{number}: unread record {' '.join(words)}", file=sys.stderr)
            return 1

    new_nets = set()
    driven = set()

    def net_of(side, name):
        if side == "old":
            if name not in netlist.drivers and name not in netlist.loads and name not in netlist.inputs:
                raise NetlistError(f"old net {name} is not in {args.netlist}")
            return name
        if side != "new":
            raise NetlistError(f"net side {side} is neither old nor new")
        new_nets.add(name)
        return name

    statements = []
    for name, master, pins in cells:
        if name in netlist.cells:
            raise NetlistError(f"patch cell {name} exists in {args.netlist}")
        connections = []
        for pin, side, net in pins:
            net = net_of(side, net)
            if pin == "Y":
                if net in driven or net in netlist.drivers:
                    raise NetlistError(f"net {net} would have two drivers")
                driven.add(net)
            connections.append(f".{pin}({escaped(net)})")
        statements.append(f"  {master} {escaped(name)} ({', '.join(connections)});")

    # A new register: its data pin comes from a data record, its clock from its sibling
    flop_data = {(register, pin): (side, net) for register, pin, side, net in data}
    for register, master, sibling, output in flops:
        if sibling not in netlist.cells:
            raise NetlistError(f"sibling {sibling} of {register} is not in {args.netlist}")
        clock = netlist.pin_net(sibling, "CLK")
        if (register, "D") not in flop_data:
            raise NetlistError(f"new register {register} has no data record")
        side, d_net = flop_data[(register, "D")]
        d_net = net_of(side, d_net)
        output = net_of("new", output)
        driven.add(output)
        statements.append(f"  {master} {escaped(register)} (.CLK({escaped(clock)}), .D({escaped(d_net)}), "
                          f".QN({escaped(output)}));")

    # Moved input pins of existing cells
    new_registers = {flop[0] for flop in flops}
    for instance, pin, side, net in data:
        if instance in new_registers:
            continue
        if instance not in netlist.cells:
            raise NetlistError(f"data record names {instance}, which is not in {args.netlist}")
        if pin in ("Y", "QN", "Q") or pin not in netlist.cells[instance][1]:
            raise NetlistError(f"{instance} has no input pin {pin}")
        net = net_of(side, net)
        head = re.escape(escaped(instance).rstrip()) + (r"\s" if instance != escaped(instance) else r"\s*\(")
        match = re.search(r"^\s*\w+\s+" + head, text, re.M)
        if not match:
            raise NetlistError(f"no statement of {instance} in the text")
        end = text.index(";", match.end())
        statement = text[match.start():end]
        pin_pattern = re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        changed, count = pin_pattern.subn(lambda found: f".{pin}({escaped(net)})", statement)
        if count != 1:
            raise NetlistError(f"{instance}: pin {pin} found {count} times")
        text = text[:match.start()] + changed + text[end:]

    undriven = sorted(net for net in new_nets if net not in driven)
    if undriven:
        raise NetlistError(f"new nets without a driver: {', '.join(undriven)}")

    # The new wires go ahead of every instance, since moved pins name them early on.
    wires = "\n".join(f"  wire {escaped(net)};" for net in sorted(new_nets))
    header_end = text.index(");", re.search(r"^\s*module\b", text, re.M).end()) + 2
    text = text[:header_end] + "\n  // wires of the patch\n" + wires + text[header_end:]
    position = text.rindex("endmodule")
    text = text[:position] + "  // cells of the patch\n" + "\n".join(statements) + "\n" + text[position:]
    with open(args.target, "w") as target:
        target.write(text)
    print(f"patched: {len(cells)} gates, {len(flops)} registers, {len(data) - len(flops)} pins moved, "
          f"{len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
