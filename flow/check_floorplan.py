#!/usr/bin/env python3
"""Holds a placed DEF of tnr and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

from flow_setting import read_settings

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# Layers and grids of the kit
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
MANUFACTURING_GRID = 0.001

# Macros: name pattern, DEF orientation and side. DEF's FN is OpenROAD's MY and FS is MX.
MACROS = [
    ("u_win_odd", "FN", "west"),
    ("u_win_even", "S", "west"),
    ("u_cur", "N", "east"),
    ("u_win_chroma", "FS", "east"),
]
# Stacks: side, upper macro, lower macro
STACKS = [("west", "u_win_odd", "u_win_even"), ("east", "u_cur", "u_win_chroma")]

# Tolerances
STARTING_UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_BELOW = 0.005
# Scan flops add about 3 points after the outline is sized, port buffers and
# placement repair one or two more
PLACED_UTILIZATION_ABOVE = 0.055
# Macro obstructions closer than the M4 corner spacing break the rules
STACK_GAP_MIN = M4_PITCH
STACK_GAP_MAX = 2.5 * M4_PITCH
KEEPOUT_SHORTFALL = 0.5
CLOCK_FROM_MIDDLE = 1.0
SCAN_CHAINS = 16
SYNCHRONIZER_FIRST_STAGE = "*_reset.meta*"
SCAN_CLOCKS = ["core_clk"] * (SCAN_CHAINS - 1) + ["cfg_clk"]

HANDSHAKES = ["ref_valid", "ref_last", "ref_ready", "cur_valid", "cur_last", "cur_ready",
              "out_valid", "out_last", "out_ready"]

results = []


def report(status, name, detail):
    results.append(status)
    print(f"{status} {name}: {detail}")


def check(condition, name, detail):
    report("PASS" if condition else "FAIL", name, detail)


# Readers

def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": set(), "outputs": set()}
                    pin = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        sections[section] = match.group(1) if match else ""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, rows, sections


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_components(section, units):
    components = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for text in statements(section):
        match = pattern.match(text)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            name, master = text.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    return components


def read_pins(section, units):
    pins = {}
    for text in statements(section):
        name = text.split()[1]
        if "+ SPECIAL" in text:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not layer or not place:
            pins[name] = None
            continue
        x1, y1, x2, y2 = (int(v) / units for v in layer.groups()[1:])
        x, y = (int(v) / units for v in place.groups()[:2])
        pins[name] = {"layer": layer.group(1), "x": x, "y": y,
                      "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))}
    return pins


def read_blockages(section, units):
    blockages = []
    pattern = re.compile(r"- PLACEMENT(?: \+ (PARTIAL) (\S+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.S)
    for text in statements(section):
        match = pattern.match(text)
        if match:
            box = tuple(int(v) / units for v in match.groups()[2:])
            density = float(match.group(2)) if match.group(1) else 100.0
            blockages.append({"box": box, "density": density})
    return blockages


def read_nets(section):
    nets = {}
    for text in statements(section):
        name = text.split()[1]
        nets[name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]), "text": text}
    return nets


# Checks

def level_figures(settings):
    """Starting utilization, placed ceiling and strip under the stacks that a level is held to."""
    target = float(settings.get("TNR_UTILIZATION", "0.46"))
    # A smaller core takes the same growth in more points, so a level may set its own ceiling
    ceiling = target + PLACED_UTILIZATION_ABOVE
    if settings.get("TNR_CHECK_MAX_PLACED"):
        ceiling = float(settings["TNR_CHECK_MAX_PLACED"]) / 100
    strip = float(settings.get("TNR_STRIP", "26"))
    return target, ceiling, strip


def dma_order(pin_names):
    def bits(prefix):
        found = [n for n in pin_names if re.fullmatch(rf"{prefix}\[\d+\]", n)]
        return sorted(found, key=lambda n: int(n.split("[")[1][:-1]))
    ref_bits, cur_bits, out_bits = bits("ref_data"), bits("cur_data"), bits("out_data")
    order = []
    for lane in range(len(ref_bits) // 8):
        for bus in (ref_bits, cur_bits, out_bits):
            order.extend(bus[8 * lane:8 * lane + 8])
    order.extend(bits("cur_desc"))
    order.extend(n for n in HANDSHAKES if n in pin_names)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF after global placement")
    parser.add_argument("--config", default=os.path.join(FLOW_DIR, "config.mk"), help="the level's flow settings")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--require-scan", action="store_true", help="fail unless 16 chains are stitched")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting given on make's command line")
    parser.add_argument("--figures", action="store_true",
                        help="print the level's utilization and strip figures and read no DEF")
    args = parser.parse_args()

    settings = read_settings(args.config)
    settings.update(item.split("=", 1) for item in args.set)
    target, ceiling, strip_wanted = level_figures(settings)
    if args.figures:
        print(f"starting utilization {100 * target:.1f} %, placed at most {100 * ceiling:.1f} %, "
              f"strip {strip_wanted:.1f} um")
        return 0
    if not args.def_file:
        parser.error("--def is required")
    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(lef_dir, "fakeram7_64x256.lef"))
    masters = read_lefs(lefs)

    units, die, rows, sections = def_sections(args.def_file)
    components = read_components(sections["COMPONENTS"], units)
    pins = read_pins(sections["PINS"], units)
    blockages = read_blockages(sections["BLOCKAGES"], units)
    die_x1, die_y1, die_x2, die_y2 = (v / units for v in die)
    die_width, die_height = die_x2 - die_x1, die_y2 - die_y1

    # Outline
    core_x1 = min(int(r[1]) for r in rows) / units
    core_y1 = min(int(r[2]) for r in rows) / units
    core_x2 = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / units
    core_y2 = max(int(r[2]) for r in rows) / units + ROW_HEIGHT
    core_width, core_height = core_x2 - core_x1, core_y2 - core_y1
    core_area = core_width * core_height
    check(abs(die_width - 2 * die_height) < MANUFACTURING_GRID, "outline",
          f"die {die_width:.3f} x {die_height:.3f} um, 2:1 wanted")
    whole = (abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) < 1e-6
             and abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) < 1e-6)
    check(whole, "core", f"{core_width:.3f} x {core_height:.3f} um, "
          f"{core_height / ROW_HEIGHT:.2f} rows of {core_width / SITE_WIDTH:.2f} sites")

    # Utilization
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        report("FAIL", "masters", f"no LEF for {', '.join(unknown[:5])}")
    physical = ("WELLTAP", "ENDCAP", "SPACER")
    cell_area = sum(math.prod(masters[c["master"]]["size"]) for c in components.values()
                    if c["master"] in masters and not any(p in masters[c["master"]]["class"] for p in physical))
    placed = cell_area / core_area
    check(target - PLACED_UTILIZATION_BELOW <= placed <= ceiling,
          "placed utilization",
          f"{100 * placed:.2f} % of the core (cells and macros, no taps), "
          f"{100 * (target - PLACED_UTILIZATION_BELOW):.1f} to {100 * ceiling:.1f} % allowed")
    if args.netlist:
        with open(args.netlist) as handle:
            instances = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.M)
        # With TNR_OUTLINE_SCAN = 1 the outline counts each flop as its scan twin
        if settings.get("TNR_OUTLINE_SCAN", "0") == "1":
            instances = [re.sub(r"^DFFHQN", "SDFH", m) for m in instances]
        netlist_area = sum(math.prod(masters[m]["size"]) for m in instances if m in masters)
        starting = netlist_area / core_area
        check(abs(starting - target) <= STARTING_UTILIZATION_TOLERANCE, "starting utilization",
              f"{100 * starting:.2f} % of the core from the netlist, {100 * target:.1f} "
              f"+- {100 * STARTING_UTILIZATION_TOLERANCE:.1f} % wanted")

    # Macros
    boxes = {}
    for pattern, orient, side in MACROS:
        found = [n for n, c in components.items()
                 if pattern in n and masters.get(c["master"], {}).get("class", "").startswith("BLOCK")]
        if len(found) != 1:
            report("FAIL", f"macro {pattern}", f"{len(found)} macros match")
            continue
        component = components[found[0]]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[pattern] = box
        check(component["orient"] == orient, f"macro {pattern} orientation",
              f"{component['orient']}, {orient} wanted")
        on_grid = all(abs(v / MANUFACTURING_GRID - round(v / MANUFACTURING_GRID)) < 1e-6 for v in box[:2])
        check(on_grid, f"macro {pattern} grid", f"origin ({box[0]:.4f}, {box[1]:.4f})")
        edge = box[0] - core_x1 if side == "west" else core_x2 - box[2]
        check(abs(edge) < MANUFACTURING_GRID, f"macro {pattern} {side} edge", f"{edge:.3f} um from the core edge")
    for west_or_east, upper, lower in STACKS:
        if upper not in boxes or lower not in boxes:
            continue
        top_gap = core_y2 - boxes[upper][3]
        check(0 <= top_gap <= M4_PITCH + MANUFACTURING_GRID, f"{west_or_east} stack north edge",
              f"{top_gap:.3f} um under the core edge, at most one M4 pitch")
        gap = boxes[upper][1] - boxes[lower][3]
        check(STACK_GAP_MIN - MANUFACTURING_GRID <= gap <= STACK_GAP_MAX, f"{west_or_east} stack",
              f"{gap:.3f} um between the macros, {STACK_GAP_MIN:.3f} to {STACK_GAP_MAX:.3f} wanted")
        strip = boxes[lower][1] - core_y1
        check(strip >= strip_wanted, f"{west_or_east} strip",
              f"{strip:.2f} um free under the stack, {strip_wanted} wanted")

    # Keep-outs in front of the pin edges
    # The band may start behind the row halo and the end caps, which carry no blockage
    keepout = float(settings.get("TNR_KEEPOUT", "10"))
    row_halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    for pattern, _, side in MACROS:
        if pattern not in boxes:
            continue
        x1, y1, x2, y2 = boxes[pattern]
        band = [b["box"] for b in blockages
                if b["box"][1] <= y1 + MANUFACTURING_GRID and b["box"][3] >= y2 - MANUFACTURING_GRID
                and (0 <= b["box"][0] - x2 <= row_halo + 1 if side == "west" else 0 <= x1 - b["box"][2] <= row_halo + 1)]
        reach = max(((b[2] - x2) if side == "west" else (x1 - b[0]) for b in band), default=0)
        check(reach >= keepout - KEEPOUT_SHORTFALL, f"keep-out {pattern}",
              f"placement blockage reaching {reach:.2f} um from the pin edge, {keepout} wanted")

    # Placement guides
    regions = {text.split()[1] for text in statements(sections["REGIONS"])}
    for guide in settings.get("TNR_GUIDES", "").split():
        check(guide in regions, f"guide {guide}", "region present" if guide in regions else "no region")

    # Pins
    unplaced = [n for n, p in pins.items() if p is None]
    check(not unplaced, "pins placed", f"{len(unplaced)} without a place {unplaced[:3]}")
    placed_pins = {n: p for n, p in pins.items() if p is not None}
    south = {n for n, p in placed_pins.items() if p["box"][1] <= die_y1 + MANUFACTURING_GRID}
    north = {n for n, p in placed_pins.items() if p["box"][3] >= die_y2 - MANUFACTURING_GRID}
    pixel = {n for n in placed_pins if re.match(r"(ref|cur|out)_", n)}
    misplaced = sorted((pixel - south) | ((set(placed_pins) - pixel) - north))
    check(not misplaced, "pin sides", f"{len(pixel & south)} pixel pins south, {len(north - pixel)} "
          f"others north, {len(misplaced)} elsewhere {misplaced[:3]}")
    along = [n for n, _ in sorted(((n, placed_pins[n]["x"]) for n in south & pixel), key=lambda item: item[1])]
    order = dma_order(pixel)
    first = next((i for i, (a, b) in enumerate(zip(along, order)) if a != b), None)
    check(along == order, "south pin order",
          "byte lanes interleaved from the west corner" if first is None
          else f"position {first}: {along[first]} where {order[first]} belongs")
    if "core_clk" in placed_pins:
        offset = placed_pins["core_clk"]["x"] - (die_x1 + die_x2) / 2
        check(abs(offset) <= CLOCK_FROM_MIDDLE, "core_clk pin", f"{offset:.3f} um from the middle of the north edge")
    else:
        report("FAIL", "core_clk pin", "not placed")
    high = sorted(n for n, p in placed_pins.items() if p["layer"] not in SIGNAL_LAYERS)
    check(not high, "pin layers", f"{len(high)} signal pins above M7 {high[:3]}")

    # Routing layers of the flow, and any signal wire above M7
    top = settings.get("MAX_ROUTING_LAYER", "")
    check(top in SIGNAL_LAYERS, "MAX_ROUTING_LAYER", f"{top or 'unset'}, M7 at most")
    nets = read_nets(sections["NETS"])
    high_wires = [n for n, net in nets.items()
                  if re.search(r"(?:ROUTED|NEW) (M8|M9|Pad)\b", net["text"])]
    check(not high_wires, "signal wires", f"{len(high_wires)} nets with wires above M7 {high_wires[:3]}")

    # Scan chains
    scan_flops = {n for n, c in components.items() if "SI" in masters.get(c["master"], {}).get("pins", ())}
    scan_expected = args.require_scan or settings.get("TNR_SCAN", "0") == "1" or scan_flops
    if not scan_expected:
        report("NOTE", "scan", "not checked: no scan flop in the DEF and TNR_SCAN is not 1 in the flow settings")
    else:
        check_scan(components, masters, nets, scan_flops)

    passed = results.count("PASS")
    failed = results.count("FAIL")
    print(f"floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


def check_scan(components, masters, nets, scan_flops):
    sinks = {}
    drivers = {}
    for name, net in nets.items():
        for component, pin in net["pins"]:
            sinks.setdefault(name, []).append((component, pin))
            drivers[(component, pin)] = name
    # Repair may put buffers and inverters between a flop and the next scan input
    def follow_buffers(net, end):
        reached, scan_inputs, seen, pending = False, [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in sinks.get(current, []):
                if (component, pin) == end:
                    reached = True
                elif component in scan_flops and pin == "SI":
                    scan_inputs.append(component)
                elif component != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[component]["master"]):
                    pending.append(drivers.get((component, "Y")))
        return reached, scan_inputs

    def root_clock(flop):
        net = drivers.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                break
            ports = [p for c, p in sinks[net] if c == "PIN"]
            if ports:
                return ports[0]
            source = [c for c, p in sinks[net]
                      if c != "PIN" and p in masters.get(components[c]["master"], {}).get("outputs", ())]
            if len(source) != 1:
                break
            net = drivers.get((source[0], "CLK")) or drivers.get((source[0], "A"))
        return None

    lengths = []
    on_chain = set()
    for chain in range(SCAN_CHAINS):
        members = []
        start = drivers.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        net, length, fault = start, 0, None
        while net is not None:
            reached, scan_inputs = follow_buffers(net, end)
            if reached:
                break
            if len(scan_inputs) != 1:
                fault = f"{len(scan_inputs)} scan inputs after net {net}"
                break
            component = scan_inputs[0]
            if component in on_chain:
                fault = f"{component} on two chains"
                break
            on_chain.add(component)
            members.append(component)
            length += 1
            net = drivers.get((component, "QN")) or drivers.get((component, "Q"))
        if start is None or net is None or fault:
            report("FAIL", f"scan chain {chain}", fault or "does not run from scan_in to scan_out")
        else:
            lengths.append(length)
            if members and fnmatch.fnmatchcase(members[-1].replace("\\", ""), SYNCHRONIZER_FIRST_STAGE):
                report("FAIL", f"scan chain {chain} end", f"ends on {members[-1]}, a synchronizer's first stage")
            clocks = {root_clock(flop) for flop in members}
            check(clocks == {SCAN_CLOCKS[chain]}, f"scan chain {chain} clock",
                  f"{length} flops on {', '.join(sorted(str(c) for c in clocks))}, {SCAN_CLOCKS[chain]} wanted")
    if len(lengths) == SCAN_CHAINS:
        core = lengths[:-1]
        check(max(core) - min(core) <= 1 and lengths[-1] <= max(core), "scan balance",
              f"core chains {min(core)} to {max(core)} flops, cfg chain {lengths[-1]}")
    missing = scan_flops - on_chain
    check(not missing and len(lengths) == SCAN_CHAINS, "scan chains",
          f"{len(lengths)} of {SCAN_CHAINS} chains complete, {len(missing)} scan flops on none")


if __name__ == "__main__":
    sys.exit(main())
