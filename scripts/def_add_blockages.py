#!/usr/bin/env python3
"""Adds routing blockages (LAYER left bottom right top in DEF units, one a line) to a DEF's BLOCKAGES."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="rewritten in place")
    parser.add_argument("blockages", nargs="+", help="files of blockages")
    options = parser.parse_args()

    boxes = set()
    for name in options.blockages:
        with open(name) as listing:
            for line in listing:
                words = line.split()
                if words:
                    boxes.add((words[0], *map(int, words[1:5])))
    with open(options.def_file) as source:
        lines = source.read().split("\n")
    entries = [f"    - LAYER {layer} RECT ( {left} {bottom} ) ( {right} {top} ) ;"
               for layer, left, bottom, right, top in sorted(boxes)]
    starts = [index for index, line in enumerate(lines) if line.startswith("BLOCKAGES ")]
    if starts:
        start = starts[0]
        count = int(lines[start].split()[1])
        lines[start] = f"BLOCKAGES {count + len(entries)} ;"
        lines[start + 1:start + 1] = entries
    else:
        end = next((index for index, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
        if end is None:
            sys.exit(f"{options.def_file} has neither BLOCKAGES nor SPECIALNETS")
        lines[end:end] = [f"BLOCKAGES {len(entries)} ;", *entries, "END BLOCKAGES", ""]
    with open(options.def_file, "w") as target:
        target.write("\n".join(lines))
    print(f"{options.def_file}: {len(entries)} routing blockages added")


if __name__ == "__main__":
    main()
