#!/usr/bin/env python3
"""Writes a copy of a DEF without the four spare islands nearest the middle of the die."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
middle_x, middle_y = (die[0] + die[2]) / 2 / units, (die[1] + die[3]) / 2 / units

islands = sorted({(int(x), int(y)) for x, y in re.findall(r"^\s*- spare_(\d+)_(\d+)_", text, re.M)},
                 key=lambda point: (point[0] - middle_x) ** 2 + (point[1] - middle_y) ** 2)
if len(islands) < 5:
    sys.exit(f"{source}: {len(islands)} spare islands, too few to take four away")
removed = [f"spare_{x}_{y}_" for x, y in islands[:4]]
pattern = "|".join(re.escape(prefix) for prefix in removed)

head, rest = text.split("\nCOMPONENTS", 1)
body, tail = rest.split("END COMPONENTS", 1)
statements = body.split(";\n")
kept = [s for s in statements if not re.match(rf"\s*- (?:{pattern})\S* ", s)]
count = len(statements) - len(kept)
total = int(re.match(r" (\d+)", body).group(1))
body = re.sub(r"^ \d+", f" {total - count}", ";\n".join(kept), count=1)
tail = re.sub(rf" \( (?:{pattern})\S* \S+ \)", "", tail)
open(target, "w").write(head + "\nCOMPONENTS" + body + "END COMPONENTS" + tail)
print(f"fault: {count} spare cells of islands {', '.join(p.rstrip('_') for p in removed)} left out of {target}")
