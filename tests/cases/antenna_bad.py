#!/usr/bin/env python3
"""Writes a small layout with one gate on a wide Metal1 plate and no diode,
which the kit's antenna rules must mark. It is the bad input of the strict
antenna check: python3 antenna_bad.py OUT.gds, then antenna_strict.py on it."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ANTENNA_BAD")
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# one transistor gate of 0.13 x 1.0 um
box(activ, 0.0, 0.0, 1.0, 1.0)
box(gatpoly, 0.435, -0.3, 0.565, 1.6)
# the gate's contact and a Metal1 plate of 60 x 60 um on it
box(gatpoly, 0.3, 1.6, 0.7, 2.0)
box(cont, 0.41, 1.71, 0.57, 1.87)
box(metal1, 0.0, 1.5, 60.0, 61.5)
layout.write(sys.argv[1])
