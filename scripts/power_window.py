#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import def_group

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)\s*$", re.M)
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RC_PREFIX = "u_ctrl.u_rc_engine."


class InputError(Exception):
    pass


def read_figures(path):
    text = Path(path).read_text()
    figures = {name: float(value) for name, value in FIGURE.findall(text)}
    if "BENCH PASS" not in text:
        raise InputError(f"{path}: the workload run did not pass")
    return figures


# Each instance's window power in mW, from sign-off's power report
def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise InputError(f"{path}: header is not {' '.join(TSV_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            rows.append((words[0], words[1], 1e3 * float(words[5])))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: unreadable row: {line}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Peak window of the workload and each rail's power in it.")
    parser.add_argument("--log", required=True, help="log of the workload run that gave the power")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF, for its RC group")
    parser.add_argument("--macro", default="fakeram_256x128")
    # Sign-off adds power.macro_mw to each SRAM on top of the Liberty power in its instance report.
    parser.add_argument("--macro-mw", type=float, default=3.0, help="added to each SRAM, as sign-off does")
    parser.add_argument("--estimate", action="append", default=[], help="RAIL=MW, the plan's estimate")
    parser.add_argument("--period-ns", type=float, default=0.909)
    # One request in 16 of each lane goes to a cold page in the window, so four lanes give at most 3.75 hits a cycle.
    parser.add_argument("--min-hits", type=float, default=3.5, help="hits a cycle in the window")
    parser.add_argument("--min-write-beats", type=float, default=0.99, help="page-write beats a cycle")
    parser.add_argument("--min-fills", type=int, default=1, help="fills returned in the window")
    args = parser.parse_args()
    estimates = dict(item.split("=", 1) for item in args.estimate)

    verdict = True

    # WINDOW
    try:
        figures = read_figures(args.log)
    except (OSError, InputError) as error:
        print(f"power window: {error}")
        figures = None
        verdict = False
    if figures is not None:
        start = figures.get("peak_start_ns")
        end = figures.get("peak_end_ns")
        cycles = (end - start) / args.period_ns if start is not None and end is not None else 0
        checks = [
            ("peak_start_ns", start, start is not None),
            ("peak_end_ns", end, end is not None and cycles >= 64),
            ("peak_hits_per_cycle", figures.get("peak_hits_per_cycle"),
             figures.get("peak_hits_per_cycle", 0) >= args.min_hits),
            ("peak_write_beats_per_cycle", figures.get("peak_write_beats_per_cycle"),
             figures.get("peak_write_beats_per_cycle", 0) >= args.min_write_beats),
            ("peak_fills", figures.get("peak_fills"), figures.get("peak_fills", 0) >= args.min_fills),
        ]
        print(f"window {start} to {end} ns, {cycles:.0f} cycles of {args.period_ns} ns")
        for name, value, passed in checks:
            shown = "missing" if value is None else f"{value:g}"
            print(f"{'pass' if passed else 'FAIL'}: FIGURE {name} {shown}")
            verdict &= passed

    # POWER BY RAIL
    # Cells of the layout's RC group draw from VDD_RC, every other cell from VDD.
    try:
        rows = read_instances(args.instances)
        group = def_group(args.layout, "RC")
    except (OSError, ValueError, InputError) as error:
        print(f"power window: {error}")
        return 1
    rails = {"VDD": [0, 0.0, 0, 0.0], "VDD_RC": [0, 0.0, 0, 0.0]}
    for name, cell, milliwatts in rows:
        rail = rails["VDD_RC" if name in group or name.startswith(RC_PREFIX) else "VDD"]
        if cell == args.macro:
            rail[2] += 1
            rail[3] += milliwatts + args.macro_mw
        elif milliwatts > 0:
            rail[0] += 1
            rail[1] += milliwatts

    print()
    print("| rail | instances | cells (mW) | SRAMs | SRAMs (mW) | window (mW) | plan estimate (mW) |")
    print("|---|---|---|---|---|---|---|")
    for rail, (cells, cell_mw, macros, macro_mw) in rails.items():
        print(f"| {rail} | {cells} | {cell_mw:.2f} | {macros} | {macro_mw:.2f} | {cell_mw + macro_mw:.2f} | "
              f"{estimates.get(rail, '-')} |")
    if (rails["VDD"][2], rails["VDD_RC"][2]) != (8, 2):
        print(f"FAIL: expected 8 SRAMs on VDD and 2 on VDD_RC")
        verdict = False

    print(f"power window: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
