#!/usr/bin/env python3
"""Add mutant copies of some instances of tnr beside the originals (Yosys JSON, hierarchy kept)"""

import argparse
import json
import sys

SUFFIX = "$mutant"


def fail(message):
    sys.exit(f"region_miter: {message}")


def highest_bit(module):
    """Highest signal number in use, counting nets without a name too"""
    bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits += [bit for port in module["ports"].values() for bit in port["bits"]]
    bits += [bit for cell in module["cells"].values() for pins in cell["connections"].values() for bit in pins]
    return max(bit for bit in bits if isinstance(bit, int))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("mutant")
    parser.add_argument("output")
    parser.add_argument("--top", default="tnr")
    parser.add_argument("--region", required=True, help="instances of the top, comma separated")
    args = parser.parse_args()

    with open(args.original) as handle:
        design = json.load(handle)
    with open(args.mutant) as handle:
        mutant = json.load(handle)
    modules = design["modules"]
    top = modules[args.top]
    cells = top["cells"]
    region = args.region.split(",")

    # mutant modules of the region, renamed
    renamed = {}

    def copy_module(name):
        if name in renamed:
            return renamed[name]
        if name not in mutant["modules"]:
            fail(f"module {name} is missing from the mutant design")
        source = mutant["modules"][name]
        if source.get("attributes", {}).get("blackbox"):
            renamed[name] = name
            return name
        new_name = name + SUFFIX
        renamed[name] = new_name
        module = json.loads(json.dumps(source))
        for cell in module["cells"].values():
            if not cell["type"].startswith("$"):
                cell["type"] = copy_module(cell["type"])
        modules[new_name] = module
        return new_name

    next_bit = highest_bit(top) + 1

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    # outputs of the original region and their copies
    copy_of = {}
    for name in region:
        if name not in cells:
            fail(f"no instance {name} in {args.top}")
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        copy_of[bit] = new_bits(1)[0]

    for name in region:
        cell = cells[name]
        copy = json.loads(json.dumps(cell))
        copy["type"] = copy_module(cell["type"])
        for port, bits in copy["connections"].items():
            copy["connections"][port] = [copy_of.get(bit, bit) for bit in bits]
        cells[name + SUFFIX] = copy

    # Only the mutated file is read from another place, so a module with another source path
    # holds the mutant, and the region must contain all of them.
    def source(module):
        return module.get("attributes", {}).get("src", "").split(":")[0]

    changed = {name for name, module in mutant["modules"].items()
               if source(module) != source(design["modules"].get(name, {}))}
    if not changed:
        fail("the mutant design reads no other file")
    if changed - set(renamed):
        fail(f"the mutant changes {', '.join(sorted(changed - set(renamed)))} outside the region")

    # Region outputs that the rest of the design or a port reads. While they equal the
    # original's in every cycle, the rest sees the same values in the mutant design, so
    # the whole mutant design has the outputs of the original.
    read = set()
    for name, cell in cells.items():
        if name in region or name.endswith(SUFFIX):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                read.update(bits)
    for port in top["ports"].values():
        if port["direction"] == "output":
            read.update(port["bits"])
    compared = sorted(bit for bit in copy_of if bit in read)
    if not compared:
        fail("the region drives nothing outside itself")

    match = new_bits(1)
    cells["$mutant$compare"] = {
        "hide_name": 1, "type": "$eq", "attributes": {},
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(compared),
                       "B_WIDTH": len(compared), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": compared, "B": [copy_of[bit] for bit in compared], "Y": match},
    }
    top["ports"]["mutant_match"] = {"direction": "output", "bits": match}
    top["netnames"]["mutant_match"] = {"hide_name": 0, "bits": match, "attributes": {}}

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"region_miter: {', '.join(region)} copied from the mutant, "
          f"{len(compared)} output bits compared")


if __name__ == "__main__":
    main()
