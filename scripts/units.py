import re
from collections import Counter

# Units by instance path, in the order the documents list them. The first match wins, so the MSHR
# comes before its bank and the aligner before the engine.
UNITS = [
    ("lane", r"g_lane\[\d+\]\.u_lane\."),
    ("address generator", r"g_lane\[\d+\]\.u_addr_gen\."),
    ("request crossbar", r"u_req_xbar\."),
    ("MSHR", r"g_bank\[\d+\]\.u_bank\.u_mshr\."),
    ("bank", r"g_bank\[\d+\]\.u_bank\."),
    ("response crossbar", r"u_resp_xbar\."),
    ("DRAM port adapter", r"u_dram_port\."),
    ("recompaction control", r"u_ctrl\.u_rc_ctrl\."),
    ("clamps", r"u_ctrl\.u_clamp_"),
    ("register file", r"u_ctrl\.u_regs\."),
    ("AXI4-Lite slave", r"u_ctrl\.u_axi\."),
    ("synchronizers", r"(u_core_reset_sync|u_axi_reset_sync|u_ctrl\.u_isolate_sync|u_ctrl\.u_rc_clock_gate)\."),
    ("aligner", r"u_ctrl\.u_rc_engine[./]u_aligner\."),
    ("recompaction engine", r"u_ctrl\.u_rc_engine[./]"),
]
PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
UNIT_NAMES = [name for name, _ in UNITS] + ["scan", "unattributed"]
SWITCHED_UNITS = {"aligner", "recompaction engine"}

# Output ports by the unit whose registers drive them
PORT_UNITS = [
    ("lane", r"req\d_ready$|cmp_wsize_ready"),
    ("address generator", r"dram_tr\d_"),
    ("DRAM port adapter", r"dram_(mr|rd|wd|wack)_"),
    ("recompaction control", r"cmp_r(req|size)_"),
    ("AXI4-Lite slave", r"axi_|irq$"),
    ("scan", r"scan_out"),
]
PORT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in PORT_UNITS]

# A name that synthesis or layout made up, under a unit's path or at the top
GENERIC_LEAF = re.compile(r"(^|[./])(_\d+_|clockgate\$_\d+)$")


def unit_of_name(name):
    for unit, pattern in PATTERNS:
        if pattern.match(name):
            return unit
    return None


def unit_of_port(name):
    for unit, pattern in PORT_PATTERNS:
        if pattern.match(name):
            return unit
    raise ValueError(f"output port {name} belongs to no unit")


def best(counter):
    return min(counter, key=lambda unit: (-counter[unit], UNIT_NAMES.index(unit)))


def attribute(cells, loads, drivers, switched):
    """Unit of every cell.

    cells maps an instance to (input nets, output nets), loads maps a net to its load instances and
    output ports (as ('port', NAME)), drivers maps a net to its driving instance, and switched tells
    whether an instance is in the switched domain. A cell named under a unit belongs to it. Any other
    cell goes with the unit that most of its loads belong to, followed forward to named cells and
    output ports, but never across the domain boundary: the engine's own logic is shared out between
    the engine and the aligner, and always-on logic never counts with either. A cell whose loads
    decide nothing goes with its drivers."""
    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit is not None and GENERIC_LEAF.search(name) and unit in SWITCHED_UNITS:
            unit = None
        units[name] = unit

    def allowed(name, unit):
        return (unit in SWITCHED_UNITS) == switched(name)

    def vote(name, nets, neighbours):
        counter = Counter()
        for net in nets:
            for other in neighbours(net):
                if isinstance(other, tuple):
                    unit = unit_of_port(other[1])
                else:
                    unit = units.get(other)
                if unit is not None and unit != "unattributed" and allowed(name, unit):
                    counter[unit] += 1
        return counter

    # Forward, depth first, so that each cell is decided after everything it drives
    state = {}
    for start in [name for name, unit in units.items() if unit is None]:
        stack = [start]
        while stack:
            name = stack[-1]
            if name not in state:
                state[name] = "open"
                for net in cells[name][1]:
                    for load in loads.get(net, ()):
                        if not isinstance(load, tuple) and units.get(load, "") is None and load not in state:
                            stack.append(load)
                continue
            stack.pop()
            if units[name] is None:
                counter = vote(name, cells[name][1], lambda net: loads.get(net, ()))
                units[name] = best(counter) if counter else "unattributed"

    # Backward, for what the loads left open
    for _ in range(64):
        changed = False
        for name, unit in units.items():
            if unit != "unattributed":
                continue
            counter = vote(name, cells[name][0], lambda net: [drivers[net]] if net in drivers else [])
            if counter:
                units[name] = best(counter)
                changed = True
        if not changed:
            break
    for name, unit in units.items():
        if unit == "unattributed" and switched(name):
            units[name] = "recompaction engine"
    return units
