#!/usr/bin/env python3
"""Read a level's flow settings file as make would for plain assignments, following its includes."""

import argparse
import os
import re
import sys

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$")
INCLUDE = re.compile(r"^\s*-?include\s+(\S+)\s*$")


def read_settings(path, settings=None, seen=()):
    settings = {} if settings is None else settings
    path = os.path.abspath(path)
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            included = INCLUDE.match(line)
            if included:
                # Includes name their file beside the including one, through a folder variable
                target = os.path.join(os.path.dirname(path), os.path.basename(included.group(1)))
                read_settings(target, settings, seen + (path,))
                continue
            match = ASSIGNMENT.match(line)
            if not match:
                continue
            name, kind, value = match.groups()
            if kind == "?" and name in settings:
                continue
            if kind == "+" and name in settings:
                value = f"{settings[name]} {value}".strip()
            settings[name] = value
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="flow settings, such as flow/config_r2s.mk")
    parser.add_argument("name", help="setting, such as TNR_STRIP")
    parser.add_argument("--default", help="printed when no file sets it")
    options = parser.parse_args()
    try:
        settings = read_settings(options.config)
    except (OSError, ValueError) as error:
        print(f"flow_setting: {error}", file=sys.stderr)
        return 1
    value = settings.get(options.name, options.default)
    if value is None:
        print(f"flow_setting: {options.config} sets no {options.name}", file=sys.stderr)
        return 1
    print(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
