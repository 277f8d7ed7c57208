#!/usr/bin/env python3
"""Single-clock proof netlist of a flattened region miter (Yosys JSON)"""

import argparse
import json
import sys

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
MACRO = "fakeram7_64x256"
SUFFIX = "$mutant"


def fail(message):
    sys.exit(f"proof_netlist: {message}")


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
    parser.add_argument("--checker", help="Yosys JSON of modules to add with their inputs on nets of the design")
    parser.add_argument("--cut", action="append", default=[],
                        help="net of the region (such as u_seq.take_tables) whose mutant readers read the original")
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]

    next_bit = highest_bit(module) + 1

    def new_bits(count):
        nonlocal next_bit
        next_bit += count
        return list(range(next_bit - count, next_bit))

    created = 0

    def gate(kind, inputs, width=1):
        nonlocal created
        created += 1
        output = new_bits(width)
        connections = dict(inputs)
        connections["Y"] = output
        directions = {pin: "input" for pin in inputs}
        directions["Y"] = "output"
        parameters = {"Y_WIDTH": width}
        for pin, bits in inputs.items():
            parameters[f"{pin}_SIGNED"] = 0
            parameters[f"{pin}_WIDTH"] = len(bits)
        cells[f"$proof${created}"] = {
            "hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": directions, "connections": connections,
        }
        return output

    core_clk = ports["core_clk"]["bits"][0]
    cfg_clk = ports["cfg_clk"]["bits"][0]
    cfg_edge = new_bits(1)[0]
    ports["cfg_edge"] = {"direction": "input", "bits": [cfg_edge]}
    module["netnames"]["cfg_edge"] = {"hide_name": 0, "bits": [cfg_edge], "attributes": {}}

    # clock gates by output bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == CLOCK_GATE:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["ENA"][0], pins["SE"][0])

    # enable of each clock bit: None for core_clk
    enables = {core_clk: None}

    def enable_of(clock, path=()):
        if clock in enables:
            return enables[clock]
        if clock == cfg_clk:
            enables[clock] = cfg_edge
            return cfg_edge
        if clock not in gates or clock in path:
            fail(f"clock bit {clock} is neither a clock port nor a clock gate output")
        _, source, ena, se = gates[clock]
        enable = gate("$or", {"A": [ena], "B": [se]})[0]
        outer = enable_of(source, path + (clock,))
        if outer is not None:
            enable = gate("$and", {"A": [enable], "B": [outer]})[0]
        enables[clock] = enable
        return enable

    # Every flop moves to core_clk. Behind a clock gate it takes the gate's ENA | SE as its
    # enable, which is what the latch-based gate does without delays, and on cfg_clk it also
    # needs cfg_edge, high in the core_clk cycles that end with a cfg_clk edge.
    moved = 0
    for name, cell in list(cells.items()):
        if not cell["type"].startswith("$") or "CLK" not in cell["connections"]:
            continue
        if cell["type"] != "$dff":
            fail(f"{name}: flop type {cell['type']} is not handled")
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            fail(f"{name}: falling-edge flop")
        enable = enable_of(cell["connections"]["CLK"][0])
        if enable is None:
            continue
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = [core_clk]
        moved += 1

    # The read data of a macro is free in every cycle, which covers any contents. A macro of
    # the mutant region reads the same data as its original, so mutant_match also requires
    # that both make the same access.
    # A macro behind a clock gate takes an access only where the gate is open, so its chip
    # enable counts together with the gate's enable.
    macros = {name: cell for name, cell in cells.items() if cell["type"] == MACRO}
    chip_enable = {}
    for name, cell in macros.items():
        enable = enable_of(cell["connections"]["clk"][0])
        ce = cell["connections"]["ce_in"]
        chip_enable[name] = ce if enable is None else gate("$and", {"A": ce, "B": [enable]})
    checks = []
    for name, cell in macros.items():
        pins = cell["connections"]
        if SUFFIX + "." not in name:
            cells[f"$proof${name}$read"] = {
                "hide_name": 1, "type": "$anyseq", "attributes": {},
                "parameters": {"WIDTH": len(pins["rd_out"])},
                "port_directions": {"Y": "output"}, "connections": {"Y": pins["rd_out"]},
            }
            continue
        original = macros.get(name.replace(SUFFIX + ".", ".", 1))
        if original is None:
            fail(f"{name} has no original")
        gold = original["connections"]
        cells[f"$proof${name}$read"] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": len(pins["rd_out"]), "Y_WIDTH": len(pins["rd_out"])},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": gold["rd_out"], "Y": pins["rd_out"]},
        }

        # (ce equal) & (!ce | (we, addr equal) & (!we | wd equal))
        def same(pin):
            return gate("$eq", {"A": gold[pin], "B": pins[pin]})

        gold_enable = chip_enable[name.replace(SUFFIX + ".", ".", 1)]
        same_enable = gate("$eq", {"A": gold_enable, "B": chip_enable[name]})
        idle = gate("$not", {"A": gold_enable})
        read_only = gate("$not", {"A": gold["we_in"]})
        data = gate("$or", {"A": read_only, "B": same("wd_in")})
        access = gate("$and", {"A": gate("$and", {"A": same("we_in"), "B": same("addr_in")}), "B": data})
        checks.append((name, gate("$and", {"A": same_enable, "B": gate("$or", {"A": idle, "B": access})})))

    for name in macros:
        del cells[name]
    for name, _, _, _ in gates.values():
        del cells[name]

    # Cut points: the mutant region reads the original's value of the net, and mutant_match
    # also requires that the mutant's own value is equal. By induction over the cycles this
    # proves the same as the region without the cut. A cut on an output of the region leaves
    # the output comparison on the mutant's own value.
    for net in args.cut:
        original = module["netnames"].get(net)
        mutant_name = net.replace(".", SUFFIX + ".", 1)
        copy = module["netnames"].get(mutant_name)
        if original is None or copy is None or len(copy["bits"]) != len(original["bits"]):
            fail(f"no cut point {net} in both the original and the mutant region")
        moved_to = dict(zip(copy["bits"], original["bits"]))
        readers = 0
        for name, cell in cells.items():
            if name == "$mutant$compare":
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input" and moved_to.keys() & set(bits):
                    cell["connections"][pin] = [moved_to.get(bit, bit) for bit in bits]
                    readers += 1
        if readers == 0:
            fail(f"nothing reads the cut point {mutant_name}")
        checks.append((mutant_name, gate("$eq", {"A": original["bits"], "B": copy["bits"]})))

    # Checkers: an input named u_seq__frame_start reads the net u_seq.frame_start, and one
    # named u_seq_mutant__frame_start reads the mutant region's copy u_seq$mutant.frame_start.
    checkers = json.load(open(args.checker))["modules"] if args.checker else {}
    for checker, definition in checkers.items():
        connections = {}
        for port, pins in definition["ports"].items():
            if pins["direction"] != "input":
                fail(f"{checker}.{port} is not an input")
            levels = port.split("__")
            net = ".".join([level.removesuffix("_mutant") + SUFFIX if level.endswith("_mutant") else level
                            for level in levels[:-1]] + levels[-1:])
            if net not in module["netnames"] or len(module["netnames"][net]["bits"]) != len(pins["bits"]):
                fail(f"{checker}.{port}: no net {net} of {len(pins['bits'])} bits")
            connections[port] = module["netnames"][net]["bits"]
        cells[checker] = {
            "hide_name": 0, "type": checker, "attributes": {}, "parameters": {},
            "port_directions": {port: "input" for port in connections}, "connections": connections,
        }

    match = ports["mutant_match"]["bits"]
    module["netnames"]["mutant_outputs_match"] = {"hide_name": 0, "bits": match, "attributes": {}}
    for name, check in checks:
        module["netnames"][name.replace(".u_macro", "") + "$match"] = {
            "hide_name": 0, "bits": check, "attributes": {}}
        match = gate("$and", {"A": match, "B": check})
    ports["mutant_match"]["bits"] = match
    module["netnames"]["mutant_match"]["bits"] = match

    # the clocks now reach nothing but flop clock pins
    clock_bits = set(gates) | {cfg_clk, core_clk}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if pin == "CLK":
                if bits != [core_clk]:
                    fail(f"{name} is still on another clock")
            elif cell["port_directions"].get(pin) == "input" and clock_bits & set(bits):
                fail(f"{name}.{pin} reads a clock")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"proof_netlist: {moved} flops moved to enables on core_clk, {len(gates)} clock gates "
          f"and {len(macros)} macros cut out, {len(checks) - len(args.cut)} macro accesses "
          f"and {len(args.cut)} cut points compared")


if __name__ == "__main__":
    main()
