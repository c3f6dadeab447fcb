"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def lefdef_options(technology, lef_files):
    """Reader options from the platform's technology file, with absolute LEF paths."""
    options = db.LoadLayoutOptions()
    tree = ElementTree.parse(technology)
    lefdef = tree.find("reader-options/lefdef")
    config = options.lefdef_config
    layer_map = lefdef.findtext("layer-map")
    entries = re.findall(r"'([^']+)'", layer_map)
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.read_all_layers = False
    config.dbu = float(lefdef.findtext("dbu"))
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = lefdef.findtext("cell-outline-layer")
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.lef_files = [str(Path(name).resolve()) for name in lef_files]
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, lefdef_options(arguments.technology, arguments.lef))
    top = layout.top_cell()

    # Cells from the DEF are only placeholders: empty them, keep the vias, and let the cell
    # libraries fill them in.
    placeholders = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placeholders.add(cell.name)
    for cells in arguments.cells:
        layout.read(cells)

    allowed = re.compile(arguments.allow_empty)
    missing = sorted(
        name
        for name in placeholders
        if layout.cell(name).is_empty() and not allowed.search(name)
    )
    if missing:
        print(f"cells without a layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # Only the design's top cell and what it instantiates are written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(arguments.gds_file)
    empty = sorted(name for name in placeholders if layout.cell(name).is_empty())
    print(f"wrote {arguments.gds_file}: top {top.name}, {len(placeholders)} cells, empty {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
