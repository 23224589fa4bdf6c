# usage: drc_extra_bad.py output.gds
# Generates a 200 um wide layout with markers of the kit's extra rules, so that the windows of a
# two-window run meet at x = 100 um and the left window's halo ends at x = 130 um.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_extra_bad")
metal1 = layout.layer(8, 0)
metal1_filler = layout.layer(8, 22)


def add(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


# clean line across the whole layout
add(metal1, 0.0, 55.0, 200.0, 55.5)

# M1.d, area 0.04 um2, the second seen by both windows
add(metal1, 30.0, 10.0, 30.2, 10.2)
add(metal1, 99.7, 10.0, 99.9, 10.2)

# M1Fil.b, 0.30 um across the window edge
add(metal1_filler, 98.3, 20.0, 99.8, 21.5)
add(metal1_filler, 100.1, 20.0, 101.6, 21.5)

# Slt.c.M1, a 40 um plate without slits
add(metal1, 140.0, 5.0, 180.0, 45.0)

# clean, cut by the left window at x = 130
add(metal1, 129.95, 30.0, 131.0, 31.0)

layout.write(sys.argv[1])
