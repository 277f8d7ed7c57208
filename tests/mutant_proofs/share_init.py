#!/usr/bin/env python3
"""Start state of the flattened region miter (Yosys JSON): any state, in reset"""

import argparse
import json
import sys

FLOPS = ("$dff", "$dffe")
SUFFIX = "$mutant"
RESET_FLOPS = [f"u_{domain}_reset.{name}" for domain in ("core", "cfg") for name in ("meta", "held", "late")]


def fail(message):
    sys.exit(f"share_init: {message}")


def highest_bit(module):
    """Highest signal number in use, counting nets without a name too"""
    bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits += [bit for port in module["ports"].values() for bit in port["bits"]]
    bits += [bit for cell in module["cells"].values() for pins in cell["connections"].values() for bit in pins]
    return max(bit for bit in bits if isinstance(bit, int))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="tnr")
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]

    next_bit = highest_bit(module) + 1

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    def mux(name, low, high, select, output=None):
        output = output or new_bits(len(low))
        cells[name] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": len(low)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": low, "B": high, "S": select, "Y": output},
        }
        return output

    flops = [name for name, cell in cells.items() if cell["type"] in FLOPS]
    mutant_flops = [name for name in flops if SUFFIX + "." in name]
    if not mutant_flops:
        fail("no flops in the mutant region")

    # original flop of each mutant flop bit, through their names
    mutant_bits = {bit for name in mutant_flops for bit in cells[name]["connections"]["Q"]}
    original_bits = {bit for name in flops if name not in mutant_flops for bit in cells[name]["connections"]["Q"]}
    partner = {}
    for name, net in netnames.items():
        if SUFFIX + "." not in name:
            continue
        original = netnames.get(name.replace(SUFFIX + ".", ".", 1))
        if original is None or len(original["bits"]) != len(net["bits"]):
            continue
        for bit, original_bit in zip(net["bits"], original["bits"]):
            if bit in mutant_bits and original_bit in original_bits:
                partner.setdefault(bit, original_bit)
    unpaired = mutant_bits - set(partner)
    if unpaired:
        fail(f"{len(unpaired)} flop bits of the mutant region have no original")

    initial = new_bits(1)
    cells["$share$initstate"] = {
        "hide_name": 1, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": initial},
    }

    # The first cycle is a reset cycle: the reset synchronizers hold 1, and every other flop
    # reads a free value, the same for a flop of the mutant region and its original. At its
    # end the mutant region takes the original's next state, so both leave the reset in one
    # state. The flops themselves start at 0 and are not read in the first cycle, so a mutant
    # flop and its original stay equal wherever the mutant changes nothing, and the prover
    # can merge them.
    start_of = {}
    for name in flops:
        if name in mutant_flops:
            continue
        q_bits = cells[name]["connections"]["Q"]
        free = new_bits(len(q_bits))
        cells[f"$share${name}$start"] = {
            "hide_name": 1, "type": "$anyseq", "attributes": {},
            "parameters": {"WIDTH": len(q_bits)},
            "port_directions": {"Y": "output"}, "connections": {"Y": free},
        }
        start_of.update(zip(q_bits, free))
    for bit in mutant_bits:
        start_of[bit] = start_of[partner[bit]]

    for name in RESET_FLOPS:
        net = netnames.get(name)
        if net is None or len(net["bits"]) != 1 or net["bits"][0] not in original_bits:
            fail(f"no flop {name}")
        start_of[net["bits"][0]] = "1"

    # every flop starts at 0 and reads its start value in the first cycle
    next_of = {}
    shared_q = {}
    for name in flops:
        cell = cells[name]
        q_bits = cell["connections"]["Q"]
        own = new_bits(len(q_bits))
        netnames[f"$share${name}$own"] = {
            "hide_name": 1, "bits": own, "attributes": {"init": "0" * len(own)},
        }
        cell["connections"]["Q"] = own
        mux(f"$share${name}$first", own, [start_of[bit] for bit in q_bits], initial, q_bits)

        # a flop that holds must hold the shared value, not its own first one
        if cell["type"] == "$dffe":
            polarity = cell["parameters"]["EN_POLARITY"]
            if (polarity if isinstance(polarity, int) else int(polarity, 2)) != 1:
                fail(f"{name}: low-active enable")
            cell["connections"]["D"] = mux(f"$share${name}$hold", q_bits, cell["connections"]["D"],
                                           cell["connections"]["EN"])
            cell["type"] = "$dff"
            del cell["connections"]["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
        next_of.update(zip(q_bits, cell["connections"]["D"]))
        shared_q[name] = q_bits

    # the reset cycle ends in the original's next state in the mutant region too
    for name in mutant_flops:
        cell = cells[name]
        original_next = [next_of[partner[bit]] for bit in shared_q[name]]
        cell["connections"]["D"] = mux(f"$share${name}$reset", cell["connections"]["D"], original_next, initial)

    # no initial values of the design's own
    for name, net in netnames.items():
        if not name.startswith("$share$"):
            net["attributes"].pop("init", None)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"share_init: {len(original_bits)} flop bits start from a free state in reset, "
          f"{len(mutant_bits)} of them also in the mutant region")


if __name__ == "__main__":
    main()
