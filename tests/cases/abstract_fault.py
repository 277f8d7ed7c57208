#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with one signal pin moved along its edge, or two pins' places
exchanged, for the abstract checks to reject."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, default=0.096, help="microns, two M5 tracks by default")
parser.add_argument("--swap", help="a second pin on the same layer, which takes the first pin's place")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))
block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block or "USE SIGNAL" not in block.group(0):
    raise SystemExit(f"no signal pin {args.pin} in {args.source}")


def pin_block(name):
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found or "USE SIGNAL" not in found.group(0):
        raise SystemExit(f"no signal pin {name} in {args.source}")
    return found


if args.swap:
    # Each pin keeps its name, direction and layer and takes the other's rectangles
    first, second = pin_block(args.pin), pin_block(args.swap)
    ports = [re.search(r"^    PORT\n.*?^    END\n", b.group(0), re.M | re.S) for b in (first, second)]
    if not all(ports):
        raise SystemExit("a pin without a PORT")
    layers = [re.findall(r"LAYER (\S+)", p.group(0)) for p in ports]
    if layers[0] != layers[1]:
        raise SystemExit(f"{args.pin} and {args.swap} lie on different layers")
    blocks = {first.start(): (first, ports[1].group(0)), second.start(): (second, ports[0].group(0))}
    pieces, position = [], 0
    for start in sorted(blocks):
        block, port = blocks[start]
        pieces.append(text[position:block.start()])
        pieces.append(block.group(0).replace(re.search(r"^    PORT\n.*?^    END\n", block.group(0), re.M | re.S).group(0), port))
        position = block.end()
    pieces.append(text[position:])
    with open(args.target, "w") as handle:
        handle.write("".join(pieces))
    print(f"{args.pin} and {args.swap} exchanged in {args.target}")
    raise SystemExit(0)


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
