#!/usr/bin/env python3
"""The ECO logic step must not take a clock gate copy with a moved enable for its original."""
# Arguments: FINAL_NETLIST NEW_NETLIST OUT_DIR PIN LIBERTY...   (PIN is ENA or SE)

import os
import re
import subprocess
import sys

if len(sys.argv) < 6 or sys.argv[4] not in ("ENA", "SE"):
    sys.exit("usage: eco_gate_copy_fault.py FINAL_NETLIST NEW_NETLIST OUT_DIR ENA|SE LIBERTY...")
final, new, out, pin = sys.argv[1:5]
liberty = sys.argv[5:]
os.makedirs(out, exist_ok=True)

# Gate copies and their nets
text = open(final).read()
gates = []
for match in re.finditer(r"^\s*ICG\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    name = match.group(1).lstrip("\\")
    nets = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", match.group(2)))
    gates.append((name, nets, match.start(2), match.end(2)))
copies = [gate for gate in gates if re.search(r"_part\d+$", gate[0])]
if not copies:
    print(f"no clock gate copy in {final}, nothing to move")
    sys.exit(1)

# Move one copy's pin onto another gate's enable
copy, nets, start, end = copies[0]
original = re.sub(r"_part\d+$", "", copy)
others = [gate for gate in gates if not gate[0].startswith(original)
          and gate[1]["ENA"] not in (nets["ENA"], nets["SE"])]
if not others:
    print(f"no other gate enable to move {copy}/{pin} onto")
    sys.exit(1)
moved = others[0][1]["ENA"]
block, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(nets[pin]) + r"\s*\)",
                       f".{pin}({moved})", text[start:end])
if count != 1:
    print(f"pin {pin} of {copy} not found")
    sys.exit(1)
faulty = os.path.join(out, "gate_copy_fault.v")
with open(faulty, "w") as handle:
    handle.write(text[:start] + block + text[end:])
print(f"fault: {copy}/{pin} moved from {nets[pin]} to {moved}")

# ECO logic step against the unpatched synthesis
log = os.path.join(out, "eco_gate_copy_fault.log")
with open(log, "w") as handle:
    result = subprocess.run([sys.executable, "flow/eco_logic.py", "--base", faulty, "--new", new,
                             "--liberty", *liberty, "--out", os.path.join(out, "logic")],
                            stdout=handle, stderr=subprocess.STDOUT)

# A copy whose moved pin matches another gate is taken as that gate, so its registers
# still show a clock change. Either way the step must refuse or report a change.
lines = open(log).read().splitlines()
changed = any(re.search(r"proved: [1-9]\d* registers changed", line) for line in lines)
refused = result.returncode != 0 and any("changes outside register next states" in line
                                         for line in lines)
if not (refused or changed):
    print(f"ECO logic step neither refused nor reported a change with {copy}/{pin} moved:")
    print("\n".join(line[:300] for line in lines[-5:]))
    sys.exit(1)
print(f"ECO logic step {'refused' if refused else 'reported changes'} with {copy}/{pin} moved:")
for line in lines:
    if line.startswith(("clock gates", "  clock gate", "ERROR")) or "proved:" in line:
        print(line[:300])
