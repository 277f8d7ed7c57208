#!/usr/bin/env python3
"""Utilization and SLVT share of a placed or routed DEF."""

import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
OUTPUTS = set()


def read_sizes(lef_paths):
    sizes = {}
    kinds = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    OUTPUTS.add((name, pin))
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    kinds[name] = words[1]
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes, kinds


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = [tuple(map(float, row)) for row in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                       text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    connections = []
    if nets:
        for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
            head = entry.split("+")[0].split(";")[0]
            connections.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return units, rows, components, connections


def unit_of(name):
    """RTL unit of a register or a kept instance (u_sad.x is in u_sad)."""
    head = name.lstrip("\\").split(".")[0]
    return head if head.startswith("u_") else None


def attribute_units(components, connections):
    """Unit of each cell: its own name's where it has one, else that of the registers that
    its output reaches first through logic. Tree and repair cells reached by no register
    count as 'other'."""
    masters = dict(components)
    fanout = {}
    for pins in connections:
        drivers = [name for name, pin in pins if (masters.get(name), pin) in OUTPUTS]
        loads = [name for name, pin in pins if name != "PIN" and (masters.get(name), pin) not in OUTPUTS]
        for driver in drivers:
            fanout.setdefault(driver, []).extend(loads)
    units = {}
    for name, master in components:
        own = unit_of(name)
        if own or SEQUENTIAL.match(master):
            units[name] = own or "other"
            continue
        seen = {name}
        level = [name]
        found = {}
        for _ in range(40):
            following = []
            for cell in level:
                for load in fanout.get(cell, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if SEQUENTIAL.match(masters.get(load, "")) or unit_of(load):
                        target = unit_of(load) or "other"
                        found[target] = found.get(target, 0) + 1
                    else:
                        following.append(load)
            if found or not following:
                break
            level = following
        units[name] = max(found, key=found.get) if found else "other"
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--max-utilization", type=float, required=True, help="percent")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of cells")
    options = parser.parse_args()

    sizes, kinds = read_sizes(options.lef)
    units, rows, components, connections = read_def(options.def_path)
    cell_units = attribute_units(components, connections)
    if not rows or not components:
        sys.exit(f"{options.def_path}: no rows or no components")

    # The core is the bounding box of the rows, macros included.
    site_width, site_height = read_site(options.lef, re.search(r"^ROW\s+\S+\s+(\S+)", open(options.def_path).read(), re.M).group(1))
    left = min(x for x, _, _, _, _, _ in rows) / units
    bottom = min(y for _, y, _, _, _, _ in rows) / units
    right = max(x / units + count_x * step_x / units for x, _, count_x, _, step_x, _ in rows)
    top = max(y for _, y, _, _, _, _ in rows) / units + site_height
    core_area = (right - left) * (top - bottom)

    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {len(missing)} masters, such as {missing[0]}")

    cells = slvt = 0
    cell_area = macro_area = tap_area = 0.0
    units_cells = {}
    units_slvt = {}
    for name, master in components:
        if kinds.get(master) == "BLOCK":
            macro_area += sizes[master]
        elif master.startswith("TAPCELL"):
            tap_area += sizes[master]
        elif PHYSICAL_ONLY.match(master):
            continue
        else:
            cells += 1
            cell_area += sizes[master]
            unit = cell_units[name]
            units_cells[unit] = units_cells.get(unit, 0) + 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
                units_slvt[unit] = units_slvt.get(unit, 0) + 1

    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    slvt_share = 100.0 * slvt / cells
    print(f"read {options.def_path}: {cells} cells ({cell_area:.1f} um2), taps {tap_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, core {core_area:.1f} um2")
    failed = False
    for label, value, limit in (("utilization", utilization, options.max_utilization),
                                ("slvt_share", slvt_share, options.max_slvt)):
        verdict = "PASS" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {label} {value:.2f} % (limit {limit:.2f} %)")
    print(f"slvt cells {slvt} of {cells}")

    # Where the SLVT cells went, by the RTL unit of the registers that each cell feeds
    print(f"{'unit':<14} {'cells':>7} {'slvt':>6} {'share':>7} {'of all slvt':>12}")
    for unit in sorted(units_cells, key=lambda name: -units_slvt.get(name, 0)):
        count = units_slvt.get(unit, 0)
        print(f"{unit:<14} {units_cells[unit]:>7} {count:>6} {100.0 * count / units_cells[unit]:>6.1f}% "
              f"{100.0 * count / max(slvt, 1):>11.1f}%")
    sys.exit(1 if failed else 0)


def read_site(lef_paths, site_name):
    for path in lef_paths:
        text = open(path).read()
        found = re.search(rf"^SITE\s+{re.escape(site_name)}\b(.*?)^END\s+{re.escape(site_name)}", text, re.M | re.S)
        if found:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
            return float(size.group(1)), float(size.group(2))
    sys.exit(f"no LEF has the site {site_name}")


if __name__ == "__main__":
    main()
