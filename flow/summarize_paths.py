#!/usr/bin/env python3
"""Summary of the worst paths in a report_checks report (flow/report_paths.tcl)."""

import argparse
import json
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*\S)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def unit(instance):
    """RTL unit of an instance, from its name (u_sad.sum_q[3] is in u_sad)."""
    head = instance.split(".")[0]
    return head if head.startswith("u_") else None


def parse_path(text):
    lines = text.splitlines()
    path = {"start": None, "end": None, "points": [], "slack": None, "pessimism": 0.0}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]

    # Pins of the data path come before its arrival time, the capture clock after it
    latencies = []
    section = "launch"
    for line in lines:
        if "data arrival time" in line:
            section = "capture"
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            continue
        match = LINE.match(line)
        if not match:
            continue
        increment = float(match.group(2))
        description = match.group(4)
        if description.startswith("clock network delay"):
            latencies.append((section, increment))
        elif description.startswith("clock reconvergence pessimism"):
            path["pessimism"] = increment
        elif section == "launch":
            pin = PIN.match(description)
            if pin:
                path["points"].append((pin.group(1), pin.group(2), increment))
    path["launch_latency"] = next((value for side, value in latencies if side == "launch"), 0.0)
    path["capture_latency"] = next((value for side, value in latencies if side == "capture"), 0.0)
    return path


def measure(path):
    """Cell and wire delay, logic depth and units along the data path. An input port's own
    delay is the modelled driver's, outside the block, and counts as neither."""
    cell = wire = 0.0
    depth = 0
    units = []
    launch = previous = None
    counted = set()
    for number, (name, kind, increment) in enumerate(path["points"]):
        instance = None
        if kind == "out":
            wire += increment
        elif kind != "in":
            instance = name.rsplit("/", 1)[0]
            if number == 0:
                launch = instance
            elif instance == previous:
                # An output pin: the arc through the cell, whose delay holds its load's wire too
                cell += increment
                if instance != launch and instance not in counted:
                    counted.add(instance)
                    depth += 1
            else:
                wire += increment
            name_unit = unit(instance)
            if name_unit and (not units or units[-1] != name_unit):
                units.append(name_unit)
        previous = instance
    return {"cell": cell, "wire": wire, "depth": depth, "units": units}


def places(def_file, instances):
    """Placement of the named instances, in um, from the DEF."""
    wanted = {name.replace("\\", "") for name in instances}
    found = {}
    units_per_um = 1000.0
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if name in wanted:
                    location = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if location:
                        found[name] = (int(location.group(1)) / units_per_um,
                                       int(location.group(2)) / units_per_um)
    return found


def ends(block):
    """Kind of the start and end of a path, from its header (an input port, a flip-flop, a gate)."""
    header = block.split("Path Group:")[0]
    found = {}
    for side in ("Startpoint", "Endpoint"):
        match = re.search(side + r":\s*(\S+)\s*\(([^)]*)\)", header)
        if not match:
            return None
        kind = match.group(2)
        if "input port" in kind:
            found[side] = "input"
        elif "output port" in kind:
            found[side] = "output"
        elif "gating" in kind:
            found[side] = "gate"
        else:
            found[side] = "register"
    return found


def port_summary(blocks, count, label):
    """The worst paths from input ports and to output ports, with both clock arrivals."""
    rows = {"input": [], "output": []}
    for block in blocks:
        path = parse_path(block)
        kinds = ends(block)
        if path["slack"] is None or kinds is None:
            print(f"unparsed path: {block.splitlines()[0]}")
            return 1
        if kinds["Startpoint"] == "input":
            rows["input"].append((path, path["start"], path["end"], kinds["Endpoint"]))
        if kinds["Endpoint"] == "output":
            rows["output"].append((path, path["end"], path["start"], kinds["Startpoint"]))

    print(f"Port paths {label}")
    # launch and capture: clock network delay of each side; a port's side is its reference register's
    header = f"{'slack':>7} {'launch':>7} {'capture':>7}  {'port':<16} register"
    status = 0
    for direction, title in (("input", "From data inputs"), ("output", "To outputs")):
        print(title)
        found = sorted(rows[direction], key=lambda row: row[0]["slack"])[:count]
        if not found:
            print("  no path found")
            status = 1
            continue
        print(header)
        for path, port, register, kind in found:
            name = register if kind == "register" else f"{register} ({kind})"
            print(f"{path['slack']:7.1f} {path['launch_latency']:7.1f} {path['capture_latency']:7.1f}  "
                  f"{port:<16} {name}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--label", default="")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--signoff", help="sign-off's report.json")
    parser.add_argument("--figure", help="its figure to compare, in ns")
    parser.add_argument("--ports", action="store_true", help="paths from input ports and to output ports")
    parser.add_argument("--arrivals", action="store_true", help="also the launch and capture clock arrivals")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if args.ports:
        if not blocks:
            print(f"{args.report}: no path found")
            return 1
        return port_summary(blocks, args.count, args.label)
    paths = [parse_path(block) for block in blocks]
    paths = [path for path in paths if path["slack"] is not None]
    if not paths:
        print(f"{args.report}: no path found")
        return 1
    paths.sort(key=lambda path: path["slack"])
    worst = paths[: args.count]

    locations = {}
    if args.def_file:
        names = set()
        for path in worst:
            for end in ("start", "end"):
                names.add(path[end])
        locations = places(args.def_file, names)

    print(f"Worst paths {args.label}")
    # clock: capture minus launch arrival with the reconvergence credit, as the check sees it
    header = f"{'slack':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'wire%':>5} {'clock':>6} {'span':>6}  start -> end (units)"
    if args.arrivals:
        header = (f"{'slack':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'wire%':>5} {'clock':>6} "
                  f"{'launch':>7} {'capture':>7} {'span':>6}  start -> end (units)")
    print(header)
    for path in worst:
        figures = measure(path)
        delay = figures["cell"] + figures["wire"]
        share = 100.0 * figures["wire"] / delay if delay else 0.0
        skew = path["capture_latency"] - path["launch_latency"] + path["pessimism"]
        span = ""
        start = locations.get(path["start"].replace("\\", ""))
        end = locations.get(path["end"].replace("\\", ""))
        if start and end:
            span = f"{abs(start[0] - end[0]) + abs(start[1] - end[1]):.0f}"
        units = " > ".join(figures["units"]) or "-"
        arrivals = f"{path['launch_latency']:7.1f} {path['capture_latency']:7.1f} " if args.arrivals else ""
        print(f"{path['slack']:7.1f} {figures['depth']:5d} {figures['cell']:6.1f} {figures['wire']:6.1f} "
              f"{share:5.0f} {skew:6.1f} {arrivals}{span:>6}  {path['start']} -> {path['end']} ({units})")

    if args.signoff and args.figure:
        with open(args.signoff) as handle:
            figure = json.load(handle)["figures"][args.figure] * 1000.0
        difference = round(paths[0]["slack"] - figure, 1) + 0.0
        print(f"worst slack {paths[0]['slack']:.1f} ps, sign-off's {args.figure} {figure:.1f} ps, "
              f"difference {difference:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
