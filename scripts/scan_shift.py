#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError
from simulate import SimulationError, run_simulation

CHAINS = 16
CHAIN_LINE = re.compile(r"^chain (\d+) domain (\S+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]")
# The kit's clock inverters (CKINVDC) count as inverters too, should one reach a chain.
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTING = re.compile(r"^(INV|CKINVDC)")


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("chain "):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unreadable line: {line}")
        chain, domain, length, first, last = match.groups()
        if int(first) != int(chain) or int(last) != int(chain):
            raise ValueError(f"{path}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        chains[int(chain)] = (domain, int(length))
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


# Next chain element behind a net, through buffers, inverters and the clamp of an RC chain
def next_element(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and net in netlist.outputs:
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell_type(instance)
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif PASS_THROUGH.match(cell) or (instance.startswith("scan_clamp_") and cell.startswith("AND2")):
                output = netlist.pin_net(instance, "Y")
                pending.append((output, inversions + bool(INVERTING.match(cell))))
    return found


def trace_chain(netlist, chain):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    flops = set()
    while True:
        found = next_element(netlist, net)
        if len(found) != 1:
            raise ValueError(f"chain {chain}: {len(found)} scan elements behind net {net}")
        kind, name, added = found[0]
        inversions += added
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {name}")
            return length, inversions % 2
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.add(name)
        length += 1
        inversions += 1
        net = netlist.pin_net(name, "QN")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain list of the scan stage")
    parser.add_argument("--files", required=True, help="file list of cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=200, help="bits compared on each chain")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        chains = read_chain_file(args.chains)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, NetlistError) as error:
        print(f"scan shift: {error}")
        return 2

    # STRUCTURE
    errors = 0
    plusargs = [f"+extra={args.extra}"]
    for chain, (domain, length) in sorted(chains.items()):
        try:
            traced, invert = trace_chain(netlist, chain)
        except ValueError as error:
            print(f"chain {chain}: {error}")
            return 1
        note = "" if traced == length else f", but the netlist has {traced}"
        if traced != length:
            errors += 1
        polarity = "inverting" if invert else "not inverting"
        print(f"chain {chain}: {domain}, {length} flops in the chain list{note}, {polarity}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

    # SIMULATION
    try:
        code, output = run_simulation(args.simulator, [args.netlist], args.files, [args.bench], "ptu_scan_shift_tb",
                                      plusargs, args.work, args.timeout)
    except (OSError, SimulationError) as error:
        print(f"scan shift: {error}")
        return 1
    for chain in range(CHAINS):
        lines = [line for line in output.splitlines() if line.startswith(f"chain {chain}: length")]
        if len(lines) != 1:
            print(f"chain {chain}: no result from the simulation")
            errors += 1
            continue
        print(lines[0])
        if "shifted through" not in lines[0]:
            errors += 1
    if code != 0 or "SCAN SHIFT PASS" not in output:
        print(f"scan shift: simulator exit code {code}, last lines:")
        print("\n".join(output.splitlines()[-10:]))
        errors += 1

    total = sum(length for _, length in chains.values())
    print(f"scan shift: {CHAINS} chains, {total} flops: {'PASS' if errors == 0 else 'FAIL'}")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
