#!/usr/bin/env python3
# ==========================================================================
# gds.py : one hand-off GDS read back against its DEF
# ==========================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--child", action="append", default=[], help="CELL=COUNT placed in the top cell")
parser.add_argument("--total", action="append", default=[], help="CELL=COUNT in the whole hierarchy")
parser.add_argument("--outline", action="append", default=[], help="CELL=DEF whose die area is its outline")
parser.add_argument("--placed", action="append", default=[], help="CELL placed as in the DEF")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL handoff-gds {arguments.top}: {message}")
    sys.exit(1)


def counts(pairs):
    return {cell: int(count) for cell, count in (pair.split("=") for pair in pairs)}


# --------------------------------------------------------------------------
# DEF outline and placements
# --------------------------------------------------------------------------
def read_def(path, masters=()):
    units = area = None
    places = {master: [] for master in masters}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if area is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    area = tuple(int(value) for value in match.groups())
                    if not masters:
                        break
            if masters:
                match = component.match(line)
                if match and match.group(2) in places:
                    places[match.group(2)].append((int(match.group(3)), int(match.group(4))))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or area is None:
        fail(f"no UNITS or DIEAREA in {path}")
    box = db.DBox(area[0] / units, area[1] / units, area[2] / units, area[3] / units)
    return box, {master: sorted((x / units, y / units) for x, y in spots) for master, spots in places.items()}


# --------------------------------------------------------------------------
# Hierarchy
# --------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"{len(tops)} top cells ({', '.join(tops[:4])}), not {arguments.top} alone")
top = layout.cell(arguments.top)

placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
for cell, expected in counts(arguments.child).items():
    if layout.cell(cell) is None:
        fail(f"no cell {cell}")
    if placed.get(cell, 0) != expected:
        fail(f"{placed.get(cell, 0)} instances of {cell} in {arguments.top}, not {expected}")

# Instances of each cell through the whole hierarchy
multiplicity = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    parent = layout.cell(index)
    if index not in multiplicity:
        continue
    for instance in parent.each_inst():
        child = instance.cell_index
        multiplicity[child] = multiplicity.get(child, 0) + multiplicity[index] * instance.size()
for cell, expected in counts(arguments.total).items():
    found = multiplicity.get(layout.cell(cell).cell_index(), 0) if layout.cell(cell) else 0
    if found != expected:
        fail(f"{found} instances of {cell} in the hierarchy, not {expected}")

# --------------------------------------------------------------------------
# Outlines
# --------------------------------------------------------------------------
grid = layout.dbu
masters = arguments.placed
outline, places = read_def(arguments.def_file, masters)
box = top.dbbox()
if box.empty():
    fail("the top cell has an empty bounding box")
if not box.to_itype(grid) == outline.to_itype(grid):
    fail(f"bounding box {box} differs from the outline {outline}")

for pair in arguments.outline:
    cell, path = pair.split("=")
    cell_outline, _ = read_def(path)
    if layout.cell(cell) is None:
        fail(f"no cell {cell}")
    cell_box = layout.cell(cell).dbbox()
    if cell_box.empty() or not cell_box.to_itype(grid) == cell_outline.to_itype(grid):
        fail(f"{cell} spans {cell_box}, not its outline {cell_outline}")

# The DEF places a block by the lower left corner of its turned outline.
for master in masters:
    corners = sorted((instance.dbbox().left, instance.dbbox().bottom)
                     for instance in top.each_inst() if instance.cell.name == master)
    expected = places[master]
    if len(corners) != len(expected) or any(abs(x - u) > grid or abs(y - v) > grid
                                            for (x, y), (u, v) in zip(corners, expected)):
        fail(f"{master} placed at {corners} in the GDS and at {expected} in the DEF")

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
empty = [cell for cell in counts(arguments.total) if layout.cell(cell).is_empty()
         or layout.cell(cell).bbox().empty()]
children = ", ".join(f"{placed.get(cell, 0)} {cell}" for cell in counts(arguments.child))
totals = ", ".join(f"{multiplicity[layout.cell(cell).cell_index()]} {cell}" for cell in counts(arguments.total))
print(f"PASS handoff-gds {arguments.top}: {box.width():.3f} by {box.height():.3f} um as the DEF, "
      f"{children} in the top cell, {totals} in the hierarchy"
      + (f", {' '.join(empty)} without layout" if empty else ""))
