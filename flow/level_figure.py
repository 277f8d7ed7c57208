#!/usr/bin/env python3
"""Print one figure of a sign-off configuration, following its include of the level's limits."""

import argparse
import sys
import tomllib
from pathlib import Path


def load(path, seen=()):
    path = Path(path)
    if path in seen:
        sys.exit(f"level_figure: {path} includes itself")
    with path.open("rb") as handle:
        table = tomllib.load(handle)
    included = table.pop("include", None)
    if included is None:
        return table
    merged = load(included, seen + (path,))
    merged.update(table)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, such as signoff/tnr_r2.toml")
    parser.add_argument("key", help="dotted key, such as power.macro_mw.fakeram7_64x256")
    options = parser.parse_args()

    value = load(options.config)
    for part in options.key.split("."):
        if not isinstance(value, dict) or part not in value:
            print(f"level_figure: {options.config} has no {options.key}", file=sys.stderr)
            return 1
        value = value[part]
    if isinstance(value, (dict, list)):
        print(f"level_figure: {options.key} in {options.config} is a table, not a figure", file=sys.stderr)
        return 1
    print(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
