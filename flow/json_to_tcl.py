#!/usr/bin/env python3
"""Writes a JSON file, or the listed keys of its object, as one Tcl value: objects become
dicts, arrays lists."""

import json
import sys


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(int(value)) if isinstance(value, bool) else str(value)
    if any(mark in text for mark in "{}\\\n") or text == "":
        sys.exit(f"no plain Tcl word for {text!r}")
    return "{" + text + "}"


source, target, keys = sys.argv[1], sys.argv[2], sys.argv[3:]
value = json.load(open(source))
if keys:
    value = {key: value[key] for key in keys}
with open(target, "w") as handle:
    handle.write(tcl(value) + "\n")
