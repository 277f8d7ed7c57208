#!/usr/bin/env python3
"""Copy the ECO nets' wiring from the routing session's DEF into the patched DEF."""

import argparse
import re
import sys
from collections import Counter


# One step of a routed path: a layer, a point, a second point for a wire, a via name
ELEMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\([^)]*\)\s*(\([^)]*\))?\s*([A-Za-z]\S*)?")


def sections(lines, name):
    """Index of a section's heading and of its END line."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, start, end):
    """Entries of a section as (name, first line, last line), each ending in ';'."""
    found = []
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            i += 1
            continue
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        found.append((match.group(1), first, i))
        i += 1
    return found


def connections(text):
    """Pins of a net entry: everything before its first '+'."""
    return " ".join(text.split("+", 1)[0].split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the ECO nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="names of the ECO nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    eco_nets = [name for name in open(args.nets).read().split() if name]

    # Vias that the router made
    via_start, via_end = sections(patched, "VIAS")
    known = {name: "\n".join(patched[a:b + 1]) for name, a, b in entries(patched, via_start, via_end)}
    r_start, r_end = sections(routed, "VIAS")
    added = []
    for name, a, b in entries(routed, r_start, r_end):
        text = "\n".join(routed[a:b + 1])
        if name in known:
            if known[name] != text:
                sys.exit(f"via {name} differs between the two DEFs")
            continue
        added.append(text)

    # Net entries of the routing session
    r_start, r_end = sections(routed, "NETS")
    routed_nets = {name: routed[a:b + 1] for name, a, b in entries(routed, r_start, r_end)}
    net_start, net_end = sections(patched, "NETS")
    wanted = set(eco_nets)
    missing = wanted - routed_nets.keys()
    if missing:
        sys.exit(f"{len(missing)} ECO nets are not regular nets of the routed DEF: {sorted(missing)[:5]}")

    layers = Counter()
    lengths = {}
    output = patched[:via_start]
    count = len(known) + len(added)
    output.append(f"VIAS {count} ;")
    output.extend(patched[via_start + 1:via_end])
    output.extend(added)
    output.extend(patched[via_end:net_start + 1])
    replaced = 0
    position = net_start + 1
    for name, a, b in entries(patched, net_start, net_end):
        output.extend(patched[position:a])
        position = b + 1
        if name not in wanted:
            output.extend(patched[a:b + 1])
            continue
        new = routed_nets[name]
        if connections("\n".join(new)) != connections("\n".join(patched[a:b + 1])):
            sys.exit(f"net {name} has other pins in the routed DEF")
        length = 0
        for line in new:
            step = ELEMENT.search(line)
            if step and step.group(2):
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", step.group(0))
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            step = ELEMENT.search(line)
            if step:
                layer, second, via = step.groups()
                if second:
                    layers[layer] += 1
                if via and via not in ("RECT", "VIRTUAL", "MASK"):
                    layers[via] += 1
        output.extend(new)
        lengths[name] = length
        replaced += 1
    output.extend(patched[position:])

    if replaced != len(wanted):
        sys.exit(f"{replaced} of {len(wanted)} ECO nets found in the patched DEF")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(patched[:100])).group(1))
    print(f"ECO splice: {replaced} nets routed, {len(added)} new vias")
    for name in eco_nets:
        print(f"ECO splice: net {name} {lengths[name] / units:.2f} um")
    print("ECO splice: wires by layer and vias by name: "
          + ", ".join(f"{name} {number}" for name, number in sorted(layers.items())))


if __name__ == "__main__":
    main()
