"""Writes a layout that breaks the kit's cumulative antenna rule, for the antenna check to fail on.

One gate of 0.5 um by 0.13 um (GatPoly over Activ) is joined by a contact on field poly to a
Metal1 pad, and by a Via1 to a Metal2 plate of 60 um by 60 um, a ratio of about 55,000 on
Metal2 with no diode. Layer numbers are those the kit's antenna deck reads: Activ 1/0,
GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0.

Usage: $PYTHON_EXE tests/cases/antenna/make_case.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 1.0, 0.5)           # Activ
box(5, 0.435, -0.3, 0.565, 1.5)      # GatPoly across it, out onto the field
box(5, 0.3, 1.2, 0.7, 1.6)           # poly landing for the contact
box(6, 0.41, 1.31, 0.59, 1.49)       # Cont
box(8, 0.25, 1.15, 0.75, 1.65)       # Metal1 over the contact
box(19, 0.41, 1.31, 0.6, 1.5)        # Via1
box(10, 0.0, 1.0, 60.0, 61.0)        # Metal2 plate
layout.write(sys.argv[1])
