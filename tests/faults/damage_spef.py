"""Deliberately slow parasitics: every net on one macro gets 100 times its capacitance.

    $PYTHON_EXE tests/faults/damage_spef.py GOOD.spef BAD.spef u_core/u_bank0/u_data
"""

import re
import sys

SCALE = 100.0

good, bad, instance = sys.argv[1:4]


def plain(name):
    return name.replace("\\", "")


names = {}
with open(good) as source:
    lines = source.read().split("\n")

# Name map, then the nets whose connections name the instance
section = ""
for line in lines:
    if line.startswith("*NAME_MAP"):
        section = "map"
    elif line.startswith("*D_NET") or line.startswith("*PORTS"):
        break
    elif section == "map" and line.startswith("*"):
        key, _, value = line.partition(" ")
        names[key] = plain(value.strip())

damaged = 0
in_net = False
touches = False
block = []
output = []


def flush():
    global damaged
    if touches:
        damaged += 1
        for index, text in enumerate(block):
            fields = text.split()
            if index == 0:
                fields[2] = f"{float(fields[2]) * SCALE:g}"
                block[index] = " ".join(fields)
            elif block_section[index] == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * SCALE:g}"
                block[index] = " ".join(fields)
    output.extend(block)


block_section = []
for line in lines:
    if line.startswith("*D_NET"):
        in_net = True
        touches = False
        block = [line]
        block_section = [""]
        current = ""
        continue
    if not in_net:
        output.append(line)
        continue
    if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
        current = line.split()[0]
    if current == "*CONN" and line.startswith("*I "):
        pin = line.split()[1]
        owner = re.split(r"(?<!\\):", pin)[0]
        if plain(names.get(owner, owner)) == instance:
            touches = True
    block.append(line)
    block_section.append(current)
    if line.startswith("*END"):
        flush()
        in_net = False

if damaged == 0:
    sys.exit(f"no net of {good} connects to {instance}")
with open(bad, "w") as target:
    target.write("\n".join(output))
print(f"{damaged} nets on {instance} scaled by {SCALE:g}")
