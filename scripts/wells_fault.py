#!/usr/bin/env python3
"""Writes a small layout with two unconnected NWells 1.0 um apart, under the 1.8 um rule."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wells_fault")
nwell = layout.layer(31, 0)
top.shapes(nwell).insert(db.Box(0, 0, 10000, 10000))
top.shapes(nwell).insert(db.Box(11000, 0, 21000, 10000))
layout.write(sys.argv[1])
