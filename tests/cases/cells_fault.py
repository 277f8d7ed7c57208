#!/usr/bin/env python3
"""Writes a copy of a DEF with every third LVT cell swapped to its SLVT twin."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
head, rest = text.split("\nCOMPONENTS", 1)
body, tail = rest.split("END COMPONENTS", 1)
count = 0


def swap(match):
    global count
    count += 1
    if count % 3:
        return match.group(0)
    return match.group(1) + "_ASAP7_75t_SL "


body = re.sub(r"(\s[A-Za-z0-9]+)_ASAP7_75t_L ", swap, body)
open(target, "w").write(head + "\nCOMPONENTS" + body + "END COMPONENTS" + tail)
print(f"fault: {count // 3} of {count} LVT cells swapped to SLVT in {target}")
