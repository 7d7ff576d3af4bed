#!/usr/bin/env python3
# Writes the GDS form of bad.def: two 10 um TopMetal2 lines 4 um apart over 360 um, narrow lines
# 8 um apart, and two wide lines 4 um apart over only 40 um.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spacing_case")
metal = layout.layer(134, 0)
for x0, y0, x1, y1 in [(20, 95, 380, 105), (20, 109, 380, 119), (20, 198, 380, 202), (20, 210, 380, 214),
                       (20, 255, 60, 265), (20, 269, 60, 279)]:
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))
layout.write(sys.argv[1])
