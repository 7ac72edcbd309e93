#!/usr/bin/env python3
# ============================================================================
# make_gds.py : Small layout for the model check's bad abstract
# ============================================================================
"""Writes a 40 x 30 um cell rsp with four pins in the kit's layers (sg13g2.map): clk on Metal2 at the north
edge, det_valid on Metal3 at the east edge, VDD and VSS straps on TopMetal1. rsp.lef beside it puts det_valid
on Metal2, which the check must find.

Run as: python3 tests/cases/model_bad/make_gds.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rsp")


def um(*values):
    return [round(value * 1000) for value in values]


top.shapes(layout.layer(189, 4)).insert(db.Box(*um(0, 0, 40, 30)))
# name, drawing and pin layer number, pin box, label point
pins = [
    ("clk", 10, (19.85, 29.0, 20.15, 30.0), (20.0, 29.5)),
    ("det_valid", 30, (39.0, 14.85, 40.0, 15.15), (39.5, 15.0)),
    ("VSS", 126, (8.9, 0.0, 11.1, 30.0), (10.0, 15.0)),
    ("VDD", 126, (28.9, 0.0, 31.1, 30.0), (30.0, 15.0)),
]
for name, number, box, point in pins:
    for datatype in (0, 2):
        top.shapes(layout.layer(number, datatype)).insert(db.Box(*um(*box)))
    top.shapes(layout.layer(number, 25)).insert(db.Text(name, db.Trans(db.Vector(*um(*point)))))
# Some wiring of the block under the obstructions
top.shapes(layout.layer(8, 0)).insert(db.Box(*um(2, 2, 38, 2.16)))
layout.write(sys.argv[1])
print(f"make_gds: wrote {sys.argv[1]}")
