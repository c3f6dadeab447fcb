#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="List the cells of a GDS that have no layout.")
    parser.add_argument("gds")
    parser.add_argument("--allow", default="^$", help="cells that may be black boxes")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"{args.gds}: {len(top)} top cells")
        return 1
    used = [layout.cell(index) for index in top[0].called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    placed = {name: 0 for name in empty}
    for instance in top[0].each_inst():
        name = instance.cell.name
        if name in placed:
            placed[name] += instance.size()
    allowed = re.compile(args.allow)
    listed = ", ".join(f"{name} ({placed[name]} placed)" for name in empty) or "none"
    print(f"{args.gds}: top {top[0].name}, {len(used)} cells, black boxes: {listed}")
    refused = [name for name in empty if not allowed.search(name)]
    if refused:
        print(f"cells without a layout: {' '.join(refused)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
