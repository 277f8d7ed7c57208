#!/usr/bin/env python3
"""Writes a copy of a SPEF in which the clock nets of the pixel port registers carry twenty times
their ground capacitance, so that those registers' clock lags the rest."""

import argparse
import re
import sys

FACTOR = 20.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True, help="the layout that the SPEF belongs to")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Output pins and block masters
outputs = {}
blocks = set()
for path in args.lef:
    master = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
            outputs.setdefault(master, set())
        elif master and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif master and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(master)

text = open(args.def_path).read()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
components = dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))
nets = {}
net_of = {}
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
    name = entry.split()[0]
    nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0].split(";", 1)[0])
    for instance, pin in nets[name]:
        net_of[(instance, pin)] = name

# Port registers: forward from the pixel inputs through logic to a flop's D pin, as the
# macro clock report finds them
frontier = [net for net, pins in nets.items()
            if any(instance == "PIN" and re.match(r"(ref_|cur_|out_ready$)", pin) for instance, pin in pins)]
visited = set()
registers = set()
while frontier:
    following = []
    for net in frontier:
        for instance, pin in nets[net]:
            master = components.get(instance)
            if master is None or pin in outputs.get(master, ()):
                continue
            if "DF" in master:
                if pin == "D":
                    registers.add(instance)
                continue
            if master in blocks or master.startswith("ICG") or instance in visited:
                continue
            visited.add(instance)
            following.extend(net_of[(instance, output)] for output in outputs.get(master, ())
                             if (instance, output) in net_of)
    frontier = following
targets = {net_of[(register, "CLK")].replace("\\", "") for register in registers if (register, "CLK") in net_of}
if not targets:
    sys.exit(f"{args.def_path}: no clock net of a pixel port register")

# The SPEF may name its nets through the name map, and escapes brackets
names = {}
found = set()
lines = []
mapping = False
net = part = None
for line in open(args.source):
    words = line.split()
    if line.startswith("*NAME_MAP"):
        mapping = True
    elif mapping and len(words) == 2 and words[0].startswith("*"):
        names[words[0]] = words[1]
    elif line.startswith("*D_NET"):
        mapping = False
        name = names.get(words[1], words[1]).replace("\\", "")
        net = name if name in targets else None
        if net:
            found.add(net)
            line = f"*D_NET {words[1]} {float(words[2]) * FACTOR:.6g}\n"
    elif line.startswith("*"):
        mapping = False
        part = words[0]
    elif net and part == "*CAP" and len(words) == 3:
        line = f"{words[0]} {words[1]} {float(words[2]) * FACTOR:.6g}\n"
    lines.append(line)
if found != targets:
    sys.exit(f"{args.source}: {len(found)} of the {len(targets)} clock nets of the port registers found")
open(args.target, "w").writelines(lines)
print(f"fault: {len(targets)} clock nets of {len(registers)} pixel port registers at {FACTOR:g} times "
      f"their ground capacitance in {args.target}")
