#!/usr/bin/env python3
# ==========================================================================
# gds_cells.py : cells, extents and pin labels of a GDS
# ==========================================================================
import argparse
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"FAIL gds_cells: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cells", nargs="+", required=True, help="cells to describe")
    parser.add_argument("--pin-datatype", type=int, default=251)
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells")
    top = tops[0]
    print(f"top cell {top.name}, extent {top.dbbox()}, database unit {layout.dbu} um")

    for name in arguments.cells:
        cell = layout.cell(name)
        if cell is None:
            print(f"{name}: absent")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        placed = sum(1 for _ in top.each_inst() if _.cell.name == name)
        print(f"{name}: {shapes} shapes of its own, {len(list(cell.each_child_cell()))} child cells, "
              f"extent {cell.dbbox()}, placed {placed} times in {top.name}")

    # pin shapes and labels of the top cell by layer and datatype
    labels = Counter()
    pins = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[(info.layer, info.datatype)] += 1
        if info.datatype == arguments.pin_datatype and top.shapes(index).size():
            pins[(info.layer, info.datatype)] += top.shapes(index).size()
    for (layer, datatype), count in sorted(pins.items()):
        print(f"pin shapes on {layer}/{datatype}: {count}")
    for (layer, datatype), count in sorted(labels.items()):
        print(f"labels on {layer}/{datatype}: {count}")


if __name__ == "__main__":
    main()
