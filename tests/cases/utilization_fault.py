#!/usr/bin/env python3
"""Writes a copy of a DEF with a second, unconnected copy of every logic cell beside the first."""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP|fakeram)")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not match:
    sys.exit(f"{source}: no COMPONENTS section")

# Each copy sits on its cell, since the cell check counts area and looks at no overlap
copies = []
for entry in re.findall(r"^\s*- .*?;\n", match.group(2), re.M | re.S):
    name, master = entry.split()[1:3]
    if not PHYSICAL.match(master):
        copies.append(entry.replace(f"- {name} ", f"- {name}_copy ", 1))
if not copies:
    sys.exit(f"{source}: no logic cell to copy")

count = int(match.group(1)) + len(copies)
section = f"COMPONENTS {count} ;\n{match.group(2)}{''.join(copies)}"
open(target, "w").write(text[:match.start()] + section + text[match.start(2) + len(match.group(2)):])
print(f"fault: {len(copies)} logic cells copied in {target}")
