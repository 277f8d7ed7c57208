#!/usr/bin/env python3
"""Writes a JSON file as one Tcl value: objects become dicts, arrays lists."""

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


source, target = sys.argv[1], sys.argv[2]
with open(target, "w") as handle:
    handle.write(tcl(json.load(open(source))) + "\n")
