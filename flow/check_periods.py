#!/usr/bin/env python3
"""A level's clock periods must agree across its design description, its limits and its modes."""

import argparse
import json
import os
import sys
import tomllib


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include")
    if included:
        with open(included, "rb") as handle:
            limits = tomllib.load(handle)
        for key, value in limits.items():
            if key == "timing":
                merged = config.setdefault("timing", {})
                for name, entry in value.items():
                    if isinstance(entry, list):
                        merged[name] = entry + merged.get(name, [])
                    else:
                        merged.setdefault(name, entry)
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--design", help="design description, if not the one the configuration names")
    parser.add_argument("--core-ps", type=float, help="core_clk period that the build gives the constraints")
    parser.add_argument("--cfg-ps", type=float, help="cfg_clk period that the build gives the constraints")
    parser.add_argument("--flow-config", help="flow configuration that the build uses")
    args = parser.parse_args()

    config = load_config(args.config)
    design_path = args.design or config.get("design")
    if not design_path or not os.path.exists(design_path):
        print(f"PERIODS FAIL: no design description {design_path!r} for {args.config}")
        return 1
    with open(design_path) as handle:
        design = json.load(handle)
    design_ns = {clock["port"]: float(clock["period_ns"]) for clock in design.get("clocks", [])}

    # Every functional clock of the limits, every mode's constraint values, and the build's
    compared = []
    for clock in config.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []) and clock.get("name") in design_ns:
            compared.append((f"limits {clock['name']}", clock["name"], float(clock["period_ns"])))
    for mode in config.get("mode", []):
        for variable, port in (("TNR_CORE_PERIOD", "core_clk"), ("TNR_CFG_PERIOD", "cfg_clk")):
            if variable in mode.get("vars", {}):
                compared.append((f"mode {mode['name']} {variable}", port, float(mode["vars"][variable]) / 1000))
    if args.core_ps is not None:
        compared.append(("build core_clk", "core_clk", args.core_ps / 1000))
    if args.cfg_ps is not None:
        compared.append(("build cfg_clk", "cfg_clk", args.cfg_ps / 1000))

    failed = 0
    if args.flow_config:
        named = design.get("flow", {}).get("config")
        if os.path.normpath(named or "") != os.path.normpath(os.path.relpath(args.flow_config)):
            print(f"  build flow configuration {args.flow_config}, but {design_path} names {named}")
            failed += 1
    if not design_ns or not compared:
        print(f"PERIODS FAIL: nothing to compare in {design_path} and {args.config}")
        return 1
    for source, port, period in compared:
        if port not in design_ns:
            print(f"  {source}: {port} is not a clock of {design_path}")
            failed += 1
        elif abs(design_ns[port] - period) > 1e-6:
            print(f"  {source}: {period:g} ns, but {design_path} gives {port} {design_ns[port]:g} ns")
            failed += 1
    clocks = ", ".join(f"{port} {period:g} ns" for port, period in sorted(design_ns.items()))
    if failed:
        print(f"PERIODS FAIL: {failed} of {len(compared) + bool(args.flow_config)} entries disagree with {design_path} ({clocks})")
        return 1
    print(f"PERIODS PASS: {len(compared)} periods{' and the flow configuration' if args.flow_config else ''} agree with {design_path} ({clocks})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
