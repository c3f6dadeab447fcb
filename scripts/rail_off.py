#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, def_group
from simulate import SimulationError, run_simulation

RC_PREFIX = "u_ctrl.u_rc_engine."
# The clamps of ptu_clamp, and the AND gates in front of the RC scan outputs
CLAMP = re.compile(r"^(u_ctrl\.u_clamp_\w+\.g_bit\[\d+\]\.u_and|scan_clamp_\d+)$")
FLOP = re.compile(r"^(SDF|DFF)")
RESULT = re.compile(r"^RAIL OFF (\w+) (-?\d+)$", re.M)


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return f"u_bench.dut.{name}"
    return f"u_bench.dut.\\{name} "


# A flop whose output drives no net (a spare of release 1.2) is watched at its cell's output pin.
def flop_reference(entry):
    name, net, pin = entry
    if net is not None:
        return reference(net)
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"u_bench.dut.{name}.{pin}"
    return f"u_bench.dut.\\{name} .{pin}"


def write_include(path, forced, flops, ports):
    lines = [f"  localparam int RC_OUTPUTS = {len(forced)};", "", "  task automatic force_rc_outputs();"]
    lines += [f"    force {reference(net)} = 1'bx;" for net in forced]
    lines += ["  endtask", "", "  task automatic release_rc_outputs();"]
    lines += [f"    release {reference(net)};" for net in forced]
    lines += ["  endtask", ""]

    # Bit 0 of each vector is the first name of its list
    lines.append(f"  wire [{len(flops) - 1}:0] always_on_flops = {{")
    lines += [f"    {flop_reference(entry)}," for entry in reversed(flops[1:])]
    lines += [f"    {flop_reference(flops[0])}", "  };"]
    lines.append(f"  localparam string ALWAYS_ON_FLOP_NAMES[{len(flops)}] = '{{")
    lines += [f'    "{name}",' for name, _, _ in flops[:-1]] + [f'    "{flops[-1][0]}"', "  };", ""]
    lines.append(f"  wire [{len(ports) - 1}:0] output_ports = {{")
    lines += [f"    u_bench.{port}," for port in reversed(ports[1:])] + [f"    u_bench.{ports[0]}", "  };"]
    lines.append(f"  localparam string OUTPUT_PORT_NAMES[{len(ports)}] = '{{")
    lines += [f'    "{port}",' for port in ports[:-1]] + [f'    "{ports[-1]}"', "  };"]
    Path(path).write_text("\n".join(lines) + "\n")


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="Four-state power-down of the RC domain on a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the RC group of the same netlist")
    parser.add_argument("--files", required=True, help="file list of cell and memory models")
    parser.add_argument("--bench", required=True, help="the sign-off bench's files, in compilation order",
                        nargs="+")
    parser.add_argument("--top-bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-cycles", type=int, default=200, help="shortest rail-off window that counts")
    parser.add_argument("--min-translations", type=int, default=400, help="fewest OK translations in it")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        group = def_group(args.layout, "RC")
    except (OSError, ValueError, NetlistError) as error:
        print(f"rail-off check: {error}")
        return 2

    # RC DOMAIN
    # Cells of the layout's RC group, and the engine's own flops and memories by name
    rc_cells = {name for name in netlist.cells if name in group or name.startswith(RC_PREFIX)}
    if not any(name.startswith(RC_PREFIX) for name in group):
        print(f"rail-off check: the RC group of {args.layout} holds no cell of {RC_PREFIX[:-1]}")
        return 2
    clamps = [name for name in netlist.cells if CLAMP.match(name)]
    forced = set()
    unclamped = set()
    receivers = set()
    for net, (instance, _) in netlist.drivers.items():
        if instance in rc_cells:
            outside = [load for load, _ in netlist.loads.get(net, []) if load not in rc_cells]
            if net in netlist.outputs or outside:
                forced.add(net)
            if net in netlist.outputs or any(not CLAMP.match(load) for load in outside):
                unclamped.add(net)
                receivers |= {load for load in outside if not CLAMP.match(load)}
    clamp_inputs = {netlist.pin_net(name, "A") for name in clamps}
    forced |= {net for net in clamp_inputs if net in netlist.drivers}
    forced = sorted(forced)

    flops = sorted((name, netlist.pin_net(name, "QN") or netlist.pin_net(name, "Q"), "QN" if cell.startswith("SDF") else "Q")
                   for name, (cell, _) in netlist.cells.items() if FLOP.match(cell) and name not in rc_cells)
    open_flops = sum(1 for _, net, _ in flops if net is None)
    ports = sorted((port for port in netlist.outputs if not port.startswith("scan_out")), key=port_order)
    rc_flops = sum(1 for name in rc_cells if FLOP.match(netlist.cell_type(name)))
    print(f"RC domain: {len(rc_cells)} cells, {rc_flops} flops; {len(forced)} nets leave it, "
          f"{len(clamps)} clamp bits; {len(flops)} always-on flops ({open_flops} with an open output, watched at "
          f"their pin), {len(ports)} output bits watched")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    write_include(work / "rail_off_nets.svh", forced, flops, ports)

    # ISOLATION STRUCTURE
    # A cell on the always-on supply whose input floats with the rail off must be a clamp.
    print(f"{len(unclamped)} nets leave the RC group into {len(receivers)} always-on cells that are not clamps")
    for net in sorted(unclamped)[:5]:
        print(f"  net {net} from {netlist.drivers[net][0]} to "
              f"{', '.join(load for load, _ in netlist.loads.get(net, []) if load not in rc_cells)[:120]}")

    # SIMULATION
    try:
        code, output = run_simulation(args.simulator, [args.netlist], args.files, args.bench + [args.top_bench],
                                      "ptu_rail_off_tb", ["+test=isolate", "+period_ns=0.909"], work, args.timeout,
                                      include=[work])
    except (OSError, SimulationError) as error:
        print(f"rail-off check: {error}")
        return 1

    results = {key: int(value) for key, value in RESULT.findall(output)}
    for line in output.splitlines():
        if line.startswith(("rail o", "RAIL OFF", "BENCH", "cycle ")) or "always-on flop" in line:
            print(line)
    checks = [
        ("every net that leaves the RC group ends at clamps", not unclamped),
        ("the sign-off bench passes", code == 0 and "BENCH PASS" in output),
        (f"rail off for at least {args.min_cycles} cycles", results.get("cycles", 0) >= args.min_cycles),
        (f"at least {args.min_translations} OK translations with the rail off",
         results.get("translations_ok", 0) >= args.min_translations),
        (f"hits translate over at least {args.min_cycles // 2} cycles of it",
         results.get("hits", 0) > 0 and results.get("hit_span_cycles", 0) >= args.min_cycles // 2),
        ("no always-on flop goes unknown", results.get("flops_gone_unknown", -1) == 0),
        ("no output port goes unknown", results.get("ports_gone_unknown", -1) == 0),
        ("a recompaction commits after power-up", results.get("commits_after_power_up", 0) >= 1),
    ]
    for text, passed in checks:
        print(f"{'pass' if passed else 'FAIL'}: {text}")
    verdict = all(passed for _, passed in checks)
    print(f"rail-off check: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
