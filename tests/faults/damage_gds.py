"""Deliberately wrong layout: one west bond pad moved 40 um out, into the seal ring's place.

    $PYTHON_EXE tests/faults/damage_gds.py GOOD.gds BAD.gds
"""

import sys

import klayout.db as db

good, bad = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(good)
top = layout.top_cells()[0]
pads = [instance for instance in top.each_inst() if instance.cell.name.startswith("bondpad")]
if not pads:
    print(f"FAIL {good} has no bond pads")
    sys.exit(1)
west = min(pads, key=lambda instance: instance.bbox().left)
print(f"moving the bond pad at {west.dbbox()} 40 um west")
west.transform(db.DTrans(-40.0, 0.0))
layout.write(bad)
