#!/usr/bin/env python3
# =============================================================================
# moved_cell.py : a copy of a level's GDS with one cell moved
# =============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--master", required=True)
parser.add_argument("--shift", type=float, default=0.054, help="east, in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]
master = layout.cell(arguments.master)
if master is None:
    sys.exit(f"{arguments.gds} has no cell {arguments.master}")

for inst in top.each_inst():
    if inst.cell_index == master.cell_index():
        before = inst.dcplx_trans
        inst.transform(db.DTrans(arguments.shift, 0.0))
        print(f"moved {arguments.master} from {before} to {inst.dcplx_trans}")
        break
else:
    sys.exit(f"{top.name} places no {arguments.master}")

layout.write(arguments.out)
