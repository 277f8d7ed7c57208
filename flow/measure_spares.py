#!/usr/bin/env python3
"""Spare cell islands of a placed or routed DEF: count, mix, reach and scan chains."""

import argparse
import math
import re
import sys

from check_floorplan import def_sections, read_components, read_lefs, read_nets

SPARE = re.compile(r"^(spare_\d+_\d+)_([a-z]+?)(\d+)$")
PHYSICAL = ("WELLTAP", "ENDCAP", "SPACER")
SCAN_CHAINS = 16


def nearest(points, x, y):
    return min((math.hypot(px - x, py - y) for px, py in points), default=math.inf)


def worst_reach(cells, points):
    """Largest distance from a cell to its nearest point, and that cell."""
    worst, where = 0.0, None
    for name, (x, y) in cells.items():
        distance = nearest(points, x, y)
        if distance > worst:
            worst, where = distance, name
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--max-island-distance", type=float, required=True, help="um")
    parser.add_argument("--max-flop-distance", type=float, required=True,
                        help="um to the nearest spare flop of each clock")
    parser.add_argument("--island-cells", type=int, required=True, help="cells that every island holds")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="percent of the placed cells")
    parser.add_argument("--used", help="spare cells that an ECO has taken, one a line or as the third "
                        "word of an ECO's cells.txt; they are left out of the tie-off check and listed")
    parser.add_argument("--cfg-registers", default="u_regs.",
                        help="name prefix of the cells that want a cfg_clk spare flop")
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    units, _, _, sections = def_sections(options.def_path)
    components = {name.replace("\\", ""): component
                  for name, component in read_components(sections["COMPONENTS"], units).items()}
    nets = read_nets(sections["NETS"])
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")

    def centre(component):
        width, height = masters[component["master"]]["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    # Cells: spares by island, the rest of the logic apart
    islands = {}
    spares = {}
    logic = {}
    for name, component in components.items():
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK") or any(word in kind for word in PHYSICAL):
            continue
        if component["x"] is None:
            sys.exit(f"{options.def_path}: {name} is not placed")
        match = SPARE.match(name)
        if match:
            islands.setdefault(match.group(1), []).append(name)
            spares[name] = match.group(2)
        else:
            logic[name] = centre(component)
    if not spares:
        print(f"FAIL spares: none in {options.def_path}")
        return 1

    # Connections
    net_of = {}
    pins_on = {}
    for net, entry in nets.items():
        pins_on[net] = [(component.replace("\\", ""), pin) for component, pin in entry["pins"]]
        for component, pin in pins_on[net]:
            net_of[(component, pin)] = net

    def driver(net):
        for component, pin in pins_on.get(net, ()):
            if component == "PIN":
                return "PIN", pin
            if pin in masters.get(components.get(component, {}).get("master"), {}).get("outputs", ()):
                return component, pin
        return None, None

    def root_clock(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            component, pin = driver(net)
            if component is None:
                return None
            if component == "PIN":
                return pin
            net = net_of.get((component, "CLK")) or net_of.get((component, "A"))
        return None

    results = []

    def check(condition, label, detail):
        results.append(condition)
        print(f"{'PASS' if condition else 'FAIL'} {label}: {detail}")

    # Count and mix
    placed = len(logic) + len(spares)
    mix = {}
    for name in spares:
        master = components[name]["master"]
        mix[master] = mix.get(master, 0) + 1
    print(f"read {options.def_path}: {len(spares)} spare cells in {len(islands)} islands, "
          f"{len(logic)} other cells")
    for master in sorted(mix):
        print(f"  {mix[master]:5d} {master}")
    share = 100.0 * len(spares) / placed
    check(options.share[0] <= share <= options.share[1], "share",
          f"{share:.2f} % of {placed} placed cells, {options.share[0]:.2f} to {options.share[1]:.2f} % wanted")
    short = sorted(name for name, members in islands.items() if len(members) != options.island_cells)
    check(not short, "islands", f"{len(islands) - len(short)} of {len(islands)} hold {options.island_cells} cells"
          + (f", not {short[:3]}" if short else ""))

    # Tie-offs: gate and flop inputs on the island's tie-low, gate outputs open
    used = set()
    if options.used:
        for line in open(options.used):
            words = line.split()
            if words and words[0] != "element":
                used.add(words[2] if len(words) >= 3 else words[0])
        unknown = sorted(used - set(spares))
        check(not unknown, "used spares", f"{len(used)} taken by the ECO"
              + (f", not spares: {unknown[:3]}" if unknown else ""))
    loose = []
    for name, kind in spares.items():
        if kind in ("tielo", "tiehi") or name in used:
            continue
        island = SPARE.match(name).group(1)
        info = masters[components[name]["master"]]
        low = net_of.get((f"{island}_tielo0", "L"))
        for pin in info["pins"] - {"VDD", "VSS"}:
            net = net_of.get((name, pin))
            if pin in info["outputs"]:
                if kind not in ("flop", "cfgflop") and net is not None:
                    loose.append(f"{name}/{pin} drives {net}")
            elif kind not in ("flop", "cfgflop") or pin == "D":
                if low is None or net != low:
                    loose.append(f"{name}/{pin} on {net}")
    check(not loose, "tie-offs", f"{len(loose)} spare pins off their island's tie-low or driving a net"
          + (f", such as {loose[:3]}" if loose else ""))

    # Reach: islands at the middle of their cells
    points = []
    for members in islands.values():
        centres = [centre(components[name]) for name in members]
        points.append((sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)))
    worst, where = worst_reach(logic, points)
    check(worst <= options.max_island_distance, "island distance",
          f"{worst:.1f} um at most from a cell to an island, at {where} "
          f"(limit {options.max_island_distance:.1f})")

    flops = {}
    for name, kind in spares.items():
        if kind in ("flop", "cfgflop"):
            flops.setdefault(root_clock(name), []).append(centre(components[name]))
    for clock, cells in (("core_clk", logic),
                         ("cfg_clk", {n: p for n, p in logic.items()
                                      if n.replace("\\", "").startswith(options.cfg_registers)})):
        if not cells:
            check(False, f"{clock} flop distance", f"no cell named {options.cfg_registers}*")
            continue
        worst, where = worst_reach(cells, flops.get(clock, []))
        check(worst <= options.max_flop_distance, f"{clock} flop distance",
              f"{len(flops.get(clock, []))} spare flops, {worst:.1f} um at most from a cell "
              f"{'of the register file ' if clock == 'cfg_clk' else ''}to one, at {where} "
              f"(limit {options.max_flop_distance:.1f})")
    stray = sorted(set(flops) - {"core_clk", "cfg_clk"}, key=str)
    check(not stray, "spare flop clocks", f"{sum(len(f) for f in flops.values())} flops on "
          + ", ".join(f"{clock} {len(flops[clock])}" for clock in sorted(flops, key=str)))

    # Scan chains: from scan_in, the one scan input that each net reaches through buffers
    # and inverters, then that flop's output
    def next_flop(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in pins_on.get(current, ()):
                if component != "PIN" and pin == "SI":
                    found.append(component)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components.get(component, {}).get("master", "")):
                    pending.append(net_of.get((component, "Y")))
        return found[0] if len(found) == 1 else None

    on_chain = {}
    for chain in range(SCAN_CHAINS):
        flop = next_flop(net_of.get(("PIN", f"scan_in[{chain}]")))
        length = count = 0
        while flop is not None and length <= len(components):
            length += 1
            if flop in spares:
                count += 1
                on_chain[flop] = chain
            flop = next_flop(net_of.get((flop, "QN")))
        print(f"  chain {chain:2d}: {length} flops, {count} spare")
    missing = sorted(n for n, kind in spares.items() if kind in ("flop", "cfgflop") and n not in on_chain)
    check(not missing, "spare flops on chains", f"{len(missing)} on none" + (f", such as {missing[:3]}" if missing else ""))

    passed, failed = results.count(True), results.count(False)
    print(f"spares: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
