#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one floorplan fault, for the floorplan check to reject."""

import argparse
import re


def flip_macro(text):
    # The lower luma macro in R0: its read port then sits at the bottom of the stack
    return re.sub(r"(- \S*u_win_even\S* fakeram7_64x256 \+ \w+ \( -?\d+ -?\d+ \) )S ;", r"\1N ;", text, count=1)


def pin_north(text):
    # ref_data[0] moved onto the north edge
    die_top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    pattern = r"(- ref_data\[0\] \+ NET .*?\+ FIXED \( -?\d+ )(-?\d+)( \) )N ;"
    return re.sub(pattern, lambda m: f"{m.group(1)}{int(die_top) - 42}{m.group(3)}S ;", text, count=1, flags=re.S)


def drop_keepout(text):
    return re.sub(r"BLOCKAGES \d+ ;\n.*?END BLOCKAGES\n", "", text, count=1, flags=re.S)


def break_chain(text):
    # One scan flop loses its scan input, which cuts its chain in two
    return re.sub(r" \( \S+ SI \)", "", text, count=1)


def lower_stack(text):
    # The west stack moved down to half its strip with its keep-outs, so that its gap and
    # bands stay as they were and only its place in the core changes
    core_bottom = min(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M))
    die_middle = sum(int(x) for x in re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+)", text).groups()) // 2
    macro = r"(- \S*u_win_(?:odd|even)\S* fakeram7_64x256 \+ \w+ \( -?\d+ )(-?\d+)( \) )"
    bottoms = {int(match.group(2)) for match in re.finditer(macro, text)}
    if len(bottoms) != 2:
        return text
    drop = (min(bottoms) - core_bottom) // 2
    text = re.sub(macro, lambda m: f"{m.group(1)}{int(m.group(2)) - drop}{m.group(3)}", text)

    def move_keepout(match):
        x1, y1, x2, y2 = (int(v) for v in match.groups()[1:])
        if x2 > die_middle or y1 not in bottoms:
            return match.group(0)
        return f"{match.group(1)}( {x1} {y1 - drop} ) ( {x2} {y2 - drop} )"
    return re.sub(r"(- PLACEMENT [^;]*?RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", move_keepout, text)


FAULTS = {"flip": flip_macro, "pin": pin_north, "keepout": drop_keepout, "chain": break_chain, "strip": lower_stack}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
faulty = FAULTS[args.fault](text)
if faulty == text:
    raise SystemExit(f"{args.fault}: nothing to change in {args.source}")
with open(args.target, "w") as handle:
    handle.write(faulty)
