#!/usr/bin/env python3
"""Power intent of the flat netlist: writes the hand-off UPF from the RTL's own, and checks a UPF against a
netlist."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, def_group

# The clamps of ptu_clamp, and the AND gates in front of the RC scan outputs
CLAMP = re.compile(r"^(u_ctrl\.u_clamp_\w+\.g_bit\[\d+\]\.u_and|scan_clamp_\d+)$")
CLAMP_CELL = re.compile(r"^AND2x")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
# Characters that no escape makes safe in a UPF object name
UNQUOTABLE = re.compile(r"[\s{}\"\\/;]")
# Problems of one kind that are printed before the rest is counted
SHOWN = 20


class UpfError(Exception):
    pass


# TCL READER
# Enough of Tcl for a UPF file: comments, braces, quotes, backslashes and line continuation. Command
# and variable substitution stop the reader, since the file must name its objects literally.
def skip_space(text, index, newlines):
    while index < len(text):
        if text.startswith("\\\n", index):
            index += 2
        elif text[index] in " \t\r" or (newlines and text[index] == "\n"):
            index += 1
        else:
            break
    return index


def backslash(text, index):
    character = text[index + 1] if index + 1 < len(text) else "\\"
    if character == "\n":
        end = skip_space(text, index + 2, False)
        return " ", end
    return {"n": "\n", "t": "\t"}.get(character, character), index + 2


def read_word(text, index, where, listed=False):
    if text[index] == "{":
        depth = 0
        position = index
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        else:
            raise UpfError(f"{where}: missing close-brace")
        end = position + 1
        if end < len(text) and text[end] not in " \t\r\n;" and not text.startswith("\\\n", end):
            raise UpfError(f"{where}: extra characters after close-brace")
        return re.sub(r"\\\n[ \t]*", " ", text[index + 1:position]), end

    quoted = text[index] == '"'
    position = index + 1 if quoted else index
    value = []
    while position < len(text):
        character = text[position]
        if quoted and character == '"':
            position += 1
            if position < len(text) and text[position] not in " \t\r\n;":
                raise UpfError(f"{where}: extra characters after close-quote")
            return "".join(value), position
        if not quoted and (character in " \t\r\n;" or text.startswith("\\\n", position)):
            break
        if character in "$[" and not listed:
            raise UpfError(f"{where}: substitution ({character}) is not read")
        if character == "\\":
            piece, position = backslash(text, position)
            value.append(piece)
            continue
        value.append(character)
        position += 1
    if quoted:
        raise UpfError(f"{where}: missing close-quote")
    return "".join(value), position


def read_commands(text, source):
    commands = []
    index = 0
    while True:
        index = skip_space(text, index, True)
        while index < len(text) and text[index] == ";":
            index = skip_space(text, index + 1, True)
        if index >= len(text):
            return commands
        if text[index] == "#":
            while index < len(text) and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
            continue
        start = index
        line = text.count("\n", 0, start) + 1
        words = []
        while index < len(text) and text[index] not in "\n;":
            word_start = index
            value, index = read_word(text, index, f"{source}:{line}")
            words.append((value, word_start, index))
            index = skip_space(text, index, False)
        commands.append({"words": words, "start": start, "end": index, "line": line})


def split_list(value, where):
    items = []
    index = skip_space(value, 0, True)
    while index < len(value):
        item, index = read_word(value, index, where, listed=True)
        items.append(item)
        index = skip_space(value, index, True)
    return items


def option(command, name):
    words = command["words"]
    for position, (value, _, _) in enumerate(words[:-1]):
        if value == name:
            return words[position + 1]
    return None


# Commands of one name that have an argument, and the first argument if it is given
def find(commands, name, first=None):
    return [command for command in commands if command["words"][0][0] == name and len(command["words"]) > 1
            and (first is None or command["words"][1][0] == first)]


# NAMES
# A flat netlist keeps the hierarchy in its names (u_ctrl.u_rc_engine.g_line[3].x), so brackets are
# escaped as in SDC, and each element is braced to keep the escape through the tool's list split.
def upf_name(name):
    if UNQUOTABLE.search(name):
        raise UpfError(f"instance or net name {name!r} cannot be written in UPF")
    return re.sub(r"([\[\]])", r"\\\1", name)


def braced(name):
    written = upf_name(name)
    return written if re.fullmatch(r"[\w.]+", written) else "{" + written + "}"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST FACTS
def read_netlist(path):
    with open(path, "rb") as source:
        source.seek(0, 2)
        source.seek(max(0, source.tell() - 200))
        tail = source.read().decode(errors="replace")
    if not tail.rstrip().endswith("endmodule"):
        raise NetlistError(f"{path}: does not end with endmodule")
    return Netlist(path)


def engine_prefix(rtl_commands, domain):
    commands = find(rtl_commands, "create_power_domain", domain)
    elements = option(commands[0], "-elements") if len(commands) == 1 else None
    if elements is None:
        raise UpfError(f"the RTL's UPF has no create_power_domain {domain} with -elements")
    paths = split_list(elements[0], domain)
    if len(paths) != 1:
        raise UpfError(f"{domain} of the RTL's UPF lists {len(paths)} instances, expected the engine's one")
    return paths[0].replace("/", ".") + "."


# Taps and fillers have no pin, or supply pins alone
def logic_cell(netlist, name, supply_nets):
    return bool(set(netlist.cells[name][1].values()) - supply_nets)


def net_driver(netlist, net):
    driver = netlist.drivers.get(net)
    return driver[0] if driver else None


# Repair buffers the clamp enable, and may split it with inverters, so each clamp's pin B is walked
# back over buffers and inverters. The enable is the last net on the way with the pin's own polarity.
def unbuffered(netlist, net, through):
    inverted = False
    enable = net
    walked = []
    for _ in range(64):
        driver = net_driver(netlist, net)
        if driver is None or not (BUFFER_CELL.match(netlist.cell_type(driver)) or
                                  INVERTER_CELL.match(netlist.cell_type(driver))):
            break
        walked.append(driver)
        inverted ^= bool(INVERTER_CELL.match(netlist.cell_type(driver)))
        net = netlist.pin_net(driver, "A")
        if not inverted:
            enable = net
            through.update(walked)
    return enable


def clamp_enable(netlist):
    clamps = sorted(name for name in netlist.cells if CLAMP.match(name))
    if not clamps:
        raise UpfError("no clamp cell found (u_ctrl.u_clamp_*.g_bit[*].u_and or scan_clamp_*)")
    problems = [f"clamp {name} is a {netlist.cell_type(name)}, not an AND2 cell" for name in clamps
                if not CLAMP_CELL.match(netlist.cell_type(name))]
    problems += [f"clamp {name} has nothing on pin B" for name in clamps if not netlist.pin_net(name, "B")]
    if problems:
        raise UpfError("; ".join(problems[:SHOWN]))
    pin_nets = {netlist.pin_net(name, "B") for name in clamps}
    through = set()
    roots = {}
    for name in clamps:
        roots.setdefault(unbuffered(netlist, netlist.pin_net(name, "B"), through), []).append(name)
    if len(roots) != 1:
        listed = ", ".join(f"{net} ({len(names)} clamps)" for net, names in sorted(roots.items())[:SHOWN])
        raise UpfError(f"the {len(clamps)} clamps do not share one enable net: {listed}")
    return next(iter(roots)), clamps, len(pin_nets), len(through)


def input_nets(netlist, cell):
    return {net for pin, net in netlist.cells[cell][1].items() if netlist.drivers.get(net) != (cell, pin)}


# Cells that drive the net, back to the given depth
def fan_in(netlist, net, depth):
    cells = set()
    nets = {net}
    for _ in range(depth):
        drivers = {net_driver(netlist, each) for each in nets} - {None} - cells
        cells |= drivers
        nets = set().union(*(input_nets(netlist, cell) for cell in drivers))
    return cells


# GENERATOR
def write(args):
    rtl_text = Path(args.rtl).read_text()
    rtl = read_commands(rtl_text, args.rtl)
    top = [command for command in find(rtl, "create_power_domain")
           if (option(command, "-elements") or ("",))[0].strip() == "."]
    domains = [command for command in find(rtl, "create_power_domain") if command not in top]
    if len(top) != 1 or len(domains) != 1:
        raise UpfError(f"{args.rtl}: expected one top domain ({{.}}) and one switched domain")
    domain = domains[0]["words"][1][0]
    prefix = engine_prefix(rtl, domain)
    isolations = find(rtl, "set_isolation")
    isolations = [command for command in isolations if (option(command, "-domain") or ("",))[0] == domain]
    if len(isolations) != 1:
        raise UpfError(f"{args.rtl}: expected one set_isolation for {domain}, found {len(isolations)}")
    isolation = isolations[0]
    for name in ("-isolation_signal", "-isolation_sense", "-clamp_value"):
        if option(isolation, name) is None:
            raise UpfError(f"{args.rtl}:{isolation['line']}: set_isolation has no {name}")
    if option(isolation, "-clamp_value")[0] != "0":
        raise UpfError(f"{args.rtl}: the clamps are AND cells and hold 0, the UPF says "
                       f"-clamp_value {option(isolation, '-clamp_value')[0]}")

    netlist = read_netlist(args.netlist)

    # Domain members
    engine = {name for name in netlist.cells if name.startswith(prefix)}
    if not engine:
        raise UpfError(f"{args.netlist}: no instance named {prefix}*")
    added = set()
    if args.layout:
        group = def_group(args.layout, args.group)
        outside = sorted(engine - group)
        if outside:
            raise UpfError(f"{len(outside)} cells of {prefix[:-1]} are not in the layout's {args.group} group, "
                           f"such as {outside[0]}")
        supply_nets = {command["words"][1][0] for command in find(rtl, "create_supply_net")}
        added = {name for name in (group & set(netlist.cells)) - engine if logic_cell(netlist, name, supply_nets)}
    elements = sorted(engine | added)

    # Isolation control
    enable, clamps, pin_nets, buffers = clamp_enable(netlist)
    register = netlist_name(option(isolation, "-isolation_signal")[0]).replace("/", ".")
    cone = fan_in(netlist, enable, args.depth)
    if not any(cell == register or cell.startswith(register + "$") or cell.startswith(register + "_reg")
               for cell in cone):
        raise UpfError(f"the clamp enable {enable} does not come from {register} within {args.depth} cells")

    # Rewrite the RTL's text
    element_words = "{\n" + "".join(f"  {braced(name)}\n" for name in elements) + "}"
    note = f"# In the flat netlist the {len(clamps)} clamps take their enable from {enable}"
    if buffers:
        note += f",\n# which reaches them on {pin_nets} nets through {count(buffers, 'cell')} (buffers and inverters)"
    note += ".\n"
    edits = [
        (option(domains[0], "-elements")[1:], element_words),
        (option(isolation, "-isolation_signal")[1:], braced(enable)),
        (option(isolation, "-isolation_sense")[1:], "low"),
        ((isolation["start"], isolation["start"]), note),
    ]
    text = rtl_text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.output).write_text(text)
    print(f"{args.output}: {domain} {len(elements)} elements ({len(engine)} named {prefix}*, "
          f"{len(added)} added by the layout), isolation signal {enable} on {len(clamps)} clamps "
          f"({count(pin_nets, 'net')} on their pins, {count(buffers, 'buffer or inverter cell')})")
    return 0


# CHECK
def check(args):
    problems = {}

    def problem(kind, text):
        problems.setdefault(kind, []).append(text)

    upf = read_commands(Path(args.upf).read_text(), args.upf)
    rtl = read_commands(Path(args.rtl).read_text(), args.rtl)
    netlist = read_netlist(args.netlist)

    # The RTL's intent, but for the flat names
    flat_words = {("create_power_domain", "-elements"), ("set_isolation", "-isolation_signal"),
                  ("set_isolation", "-isolation_sense")}

    def shape(command):
        words = [value for value, _, _ in command["words"]]
        return [("*" if index and (words[0], words[index - 1]) in flat_words and value.strip() != "." else value)
                for index, value in enumerate(words)]

    ours = [shape(command) for command in upf]
    theirs = [shape(command) for command in rtl]
    if ours != theirs:
        for line, (mine, reference) in enumerate(zip(ours, theirs)):
            if mine != reference:
                problem("rtl", f"{args.upf}: command {line + 1} ({' '.join(mine)[:80]}) differs from {args.rtl}")
        if len(ours) != len(theirs):
            problem("rtl", f"{args.upf}: {len(ours)} commands, {args.rtl} has {len(theirs)}")

    # Supplies, when the netlist has its supply pins
    supply_nets = {command["words"][1][0] for command in find(upf, "create_supply_net")}
    supply_ports = {command["words"][1][0] for command in find(upf, "create_supply_port")}
    ports = netlist.inputs | netlist.outputs
    physical = bool(supply_ports & ports)
    if physical:
        for port in sorted(supply_ports - ports):
            problem("supply", f"supply port {port} is not a port of {args.netlist}")
        for net in sorted(supply_nets - set(netlist.loads)):
            problem("supply", f"supply net {net} reaches no cell of {args.netlist}")

    # Domains
    for command in find(upf, "create_power_domain"):
        domain = command["words"][1][0]
        value = option(command, "-elements")
        if value is None:
            problem("domain", f"{args.upf}:{command['line']}: {domain} has no -elements")
            continue
        items = split_list(value[0], f"{args.upf}:{command['line']}")
        if items == ["."]:
            continue
        prefix = engine_prefix(rtl, domain)
        elements = [netlist_name(item) for item in items]
        listed = set(elements)
        if len(listed) != len(elements):
            problem("domain", f"{domain} lists {len(elements) - len(listed)} elements twice")
        for name in elements:
            if name not in netlist.cells:
                problem("missing", f"element {name} of {domain} is not an instance of {args.netlist}")
        engine = {name for name in netlist.cells if name.startswith(prefix)}
        named = listed & engine
        if len(named) != len(engine):
            problem("count", f"{domain} lists {len(named)} cells named {prefix}*, {args.netlist} has {len(engine)}")
        for name in sorted(engine - listed):
            problem("unlisted", f"{name} is not an element of {domain}")

        # Every logic cell on the domain's own supply, taps and fill left out
        supplies = find(upf, "set_domain_supply_net", domain)
        power = option(supplies[0], "-primary_power_net") if supplies else None
        if physical and power is None:
            problem("supply", f"{args.upf}: {domain} has no -primary_power_net")
        elif physical:
            power = power[0]
            supplied = {name for name, (_, pins) in netlist.cells.items()
                        if power in pins.values() and logic_cell(netlist, name, supply_nets)}
            print(f"{args.netlist}: {len(supplied)} logic cells on {power}, {len(netlist.cells)} cells in all")
            if len(supplied) != len(listed):
                problem("count", f"{domain} lists {len(listed)} elements, {args.netlist} has {len(supplied)} "
                                 f"logic cells on {power}")
            for name in sorted(listed - supplied):
                if name in netlist.cells:
                    problem("supply", f"element {name} of {domain} is not on {power}")
            for name in sorted(supplied - listed):
                problem("supply", f"{name} is on {power} but not an element of {domain}")
        print(f"{domain}: {count(len(elements), 'element')}, {len(named)} of them named {prefix}*")

    # Isolation
    strategies = find(upf, "set_isolation")
    if not strategies:
        problem("isolation", f"{args.upf}: no set_isolation")
    for command in strategies:
        signal = option(command, "-isolation_signal")
        sense = option(command, "-isolation_sense")
        clamp_value = option(command, "-clamp_value")
        if signal is None:
            problem("isolation", f"{args.upf}:{command['line']}: set_isolation has no -isolation_signal")
            continue
        name = netlist_name(signal[0])
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            if instance not in netlist.cells:
                problem("missing", f"isolation signal {name}: no instance {instance} in {args.netlist}")
                continue
            if pin not in netlist.cells[instance][1]:
                problem("missing", f"isolation signal {name}: {instance} has no pin {pin}")
                continue
            name = netlist.pin_net(instance, pin)
        elif name not in netlist.drivers and name not in netlist.loads and name not in netlist.inputs:
            problem("missing", f"isolation signal {name} is not a net of {args.netlist}")
            continue
        try:
            enable, clamps, pin_nets, buffers = clamp_enable(netlist)
        except UpfError as error:
            problem("isolation", str(error))
            continue
        if name != enable:
            problem("isolation", f"isolation signal {name} is not the clamps' enable, which is {enable}")
        if sense is None or sense[0] != "low":
            problem("isolation", f"isolation sense {sense[0] if sense else 'high (default)'}: the AND clamps "
                                 f"isolate while {enable} is low")
        if clamp_value is None or clamp_value[0] != "0":
            problem("isolation", f"clamp value {clamp_value[0] if clamp_value else 'unset'}: the AND clamps hold 0")
        print(f"isolation: {name} on {len(clamps)} clamps ({count(pin_nets, 'net')} on their pins, "
              f"{count(buffers, 'buffer or inverter cell')})")

    for lines in problems.values():
        for line in lines[:SHOWN]:
            print(f"FAIL: {line}")
        if len(lines) > SHOWN:
            print(f"FAIL: {len(lines) - SHOWN} more like the line above")
    print(f"upf check of {args.upf} on {args.netlist}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the hand-off UPF of a flat netlist")
    writer.add_argument("rtl", help="the RTL's UPF")
    writer.add_argument("netlist", help="flat netlist")
    writer.add_argument("--def", dest="layout", help="the netlist's DEF, whose group adds the layout's cells")
    writer.add_argument("--group", default="RC", help="the DEF group of the switched domain")
    writer.add_argument("--depth", type=int, default=8, help="cells searched back from the clamp enable")
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check", help="a UPF against a flat netlist")
    checker.add_argument("upf")
    checker.add_argument("netlist", help="flat netlist, with or without supply pins")
    checker.add_argument("--rtl", required=True, help="the RTL's UPF, which the hand-off one must follow")
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except (OSError, NetlistError, UpfError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
