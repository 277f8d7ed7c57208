#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with one signal pin moved along its edge, for the drop-in check to reject."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, default=0.096, help="microns, two M5 tracks by default")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))
block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block or "USE SIGNAL" not in block.group(0):
    raise SystemExit(f"no signal pin {args.pin} in {args.source}")


def move(match):
    # Pins on the north and south edges slide in x, the others in y
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    if y1 <= 0 or y2 >= height:
        x1, x2 = x1 + args.shift, x2 + args.shift
    else:
        y1, y2 = y1 + args.shift, y2 + args.shift
    return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


moved = re.sub(r"RECT\s+([-\d. ]+?) ;", move, block.group(0))
with open(args.target, "w") as handle:
    handle.write(text[:block.start()] + moved + text[block.end():])
print(f"{args.pin} moved by {args.shift} um in {args.target}")
