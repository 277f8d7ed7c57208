#!/usr/bin/env python3
"""Writes a copy of a DEF with one placed cell moved by one site, a changed base."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", text)
if not match:
    sys.exit("no placed cell in " + source)
moved = f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"fault: one cell moved by one site in {target}")
