#!/usr/bin/env python3
# ==========================================================================
# drop_cell.py : copy of a GDS without one cell
# ==========================================================================
import sys

import klayout.db as db

source, name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"{source} has no cell {name}")
layout.prune_cell(cell.cell_index(), -1)
layout.write(target)
