#!/usr/bin/env python3
import argparse
import re
import sys

from simulate import SimulationError, run_simulation


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check: no control output unknown after reset.")
    parser.add_argument("design", nargs="+", help="RTL files or a netlist")
    parser.add_argument("--files", required=True, help="file list of cell and memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        code, output = run_simulation(args.simulator, args.design, args.files, [args.bench], "ptu_reset_x_tb", [],
                                      args.work, args.timeout)
    except (OSError, SimulationError) as error:
        print(f"reset check: {error}")
        return 1

    unknown = [line for line in output.splitlines() if line.startswith("cycle ") and " is " in line]
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    for line in unknown[:20] + failures:
        print(line)
    checked = re.search(r"^(\d+) cycles checked", output, re.M)
    passed = code == 0 and "RESET X PASS" in output and checked and int(checked.group(1)) > 0 and not failures
    if code != 0 and not failures:
        print("\n".join(output.splitlines()[-10:]))
    print(f"reset check: {checked.group(1) if checked else 'no'} cycles checked, {len(unknown)} unknown outputs: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
