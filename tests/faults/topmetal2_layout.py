"""Small TopMetal2 layouts for scripts/check_topmetal2.py: good, or with one TM2.bR miss.

    $PYTHON_EXE tests/faults/topmetal2_layout.py good|bad OUT.gds
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_topmetal2 import drawing_layer  # noqa: E402

variant, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
shapes = top.shapes(layout.layer(*drawing_layer("TopMetal2")))


def rect(x0, y0, x1, y1):
    shapes.insert(db.DBox(x0, y0, x1, y1))


# Ring halves of 10 um, exactly 5 um apart over 500 um
rect(0, 0, 500, 10)
rect(0, 15, 500, 25)

# A wide line with a 2 um neighbour 3 um away, beside it for only 40 um
rect(0, 100, 200, 110)
rect(50, 113, 90, 115)

# Two straps of exactly 5 um, 3 um apart over 200 um: neither is wide
rect(0, 200, 200, 205)
rect(0, 208, 200, 213)

# The misses: a 2 um line 4.5 um from a wide one over 60 um, and two wide
# lines 4.5 um apart over 100 um
if variant == "bad":
    rect(300, 100, 360, 102)
    rect(300, 106.5, 500, 116.5)
    rect(300, 300, 400, 310)
    rect(300, 314.5, 400, 324.5)

layout.write(out)
