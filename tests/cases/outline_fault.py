#!/usr/bin/env python3
"""Writes a copy of a GDS whose boundary reaches one row further north."""

import sys

import klayout.db as db

BOUNDARY = (235, 0)
ROW_HEIGHT = 0.27

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.find_layer(*BOUNDARY)
shapes = [] if layer is None else list(top.shapes(layer).each())
if len(shapes) != 1 or not shapes[0].is_box():
    sys.exit(f"{source}: {len(shapes)} shapes on the boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}, one box wanted")

box = shapes[0].dbox
shapes[0].dbox = db.DBox(box.left, box.bottom, box.right, box.top + ROW_HEIGHT)
layout.write(target)
print(f"fault: boundary of {top.name} from {box.width():.3f} x {box.height():.3f} "
      f"to {box.width():.3f} x {box.height() + ROW_HEIGHT:.3f} um in {target}")
