"""A final DEF with one fault, for scripts/check_signal_layers.py

    python3 tests/faults/damage_def.py GOOD.def BAD.def VARIANT

VARIANT is one of
  toplayer  the first Metal3 wire of the NETS section moves to TopMetal1
  topvia    the first Via4 of the NETS section becomes a TopVia1 (Metal5 to TopMetal1)
  dropped   the last statement of the NETS section is deleted, so the
            section no longer holds the number of nets its header gives
  portwire  the first signal port's join of bond pad and pad cell gets a wire
  square    the first Metal3 wire of the NETS section gets a segment across
            the blocked north-east square
"""
import re
import sys

good, bad, variant = sys.argv[1:4]
done = False
section = None
with open(good) as source, open(bad, "w") as target:
    held = []
    for line in source:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            if section == "NETS" and variant == "dropped" and not done:
                # the held lines are the section's last statement
                held = []
                done = True
            section = None
        if section == "NETS" and variant == "dropped":
            if line.startswith("    - "):
                target.writelines(held)
                held = []
            held.append(line)
            continue
        target.writelines(held)
        held = []
        if not done and section == "NETS" and variant == "toplayer" and " NEW Metal3 " in line:
            line = line.replace(" NEW Metal3 ", " NEW TopMetal1 ", 1)
            done = True
        elif not done and section == "NETS" and variant == "topvia" and re.search(r" Via4_\w+", line):
            line = re.sub(r" Via4_\w+", " TopVia1EWNS", line, count=1)
            done = True
        elif not done and section == "NETS" and variant == "square" and " NEW Metal3 " in line:
            target.write("      NEW Metal3 ( 2000000 2000000 ) ( 2100000 * )\n")
            done = True
        elif (not done and section == "SPECIALNETS" and variant == "portwire"
              and "+ USE SIGNAL ;" in line and "( PIN " in line):
            line = line.replace("+ USE SIGNAL ;", "+ USE SIGNAL\n      + ROUTED TopMetal2 2000 ( 100000 100000 ) ( 120000 * ) ;")
            done = True
        target.write(line)
    target.writelines(held)
if not done:
    sys.exit(f"no place for the fault {variant} in {good}")
print(f"wrote {bad} with fault {variant}")
