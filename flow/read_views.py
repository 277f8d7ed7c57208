"""GDS of the hand-off views read back with KLayout, as a top merges it."""

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--outline", nargs=2, type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
top = tops[0]
box = top.dbbox()

# Instances by cell, and cells that hold no shapes of their own or below
placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.size()
empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
fill = sum(count for name, count in placed.items() if name.startswith(("FILLER", "DECAP")))
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())

equal = ((round(box.width(), 3), round(box.height(), 3), box.left, box.bottom)
         == (round(args.outline[0], 3), round(args.outline[1], 3), 0, 0))
lines = [
    f"GDS {args.gds.rsplit('/', 1)[-1]}, top cell{'s' if len(tops) > 1 else ''} {' '.join(cell.name for cell in tops)}",
    f"  extent {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
    f"outline {args.outline[0]:.3f} x {args.outline[1]:.3f} um: " + ("equal" if equal else "DIFFERENT"),
    f"  {sum(placed.values())} instances of {len(placed)} cells, "
    f"{fill} of them filler and decap cells",
    f"  cells without shapes: {' '.join(f'{name} ({placed[name]})' for name in empty) or 'none'}",
    f"  {len(layers)} layer/datatype pairs: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}",
]
with open(args.out, "w") as output:
    output.write("\n".join(lines) + "\n")
if not equal:
    sys.exit(f"FAIL outline: {args.gds} spans {box.width():.3f} x {box.height():.3f} um from "
             f"({box.left:.3f}, {box.bottom:.3f}), {args.outline[0]:.3f} x {args.outline[1]:.3f} um from the origin wanted")
