#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# LAYERS
# GDS numbers of the kit's layers (layer, datatype); the front-end ones are compared, the metals are not.
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
CONT = (6, 0)
PSD = (14, 0)
NWELL = (31, 0)
THICK_GATE_OX = (44, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL1_FILL = (8, 22)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def chip(change=None):
    """A top cell with an inverter placed four times (one rotated, one as an array), via cells, a
    thick-oxide cell and fill. change names what differs from the reference."""
    layout = db.Layout()
    layout.dbu = 0.001

    inverter = layout.create_cell("inverter")
    box(inverter, layout, NWELL, -0.5, 1.9, 2.4, 4.3)
    box(inverter, layout, ACTIV, 0.3, 0.3, 1.6, 0.9)
    box(inverter, layout, ACTIV, 0.3, 2.6, 1.6, 3.4)
    box(inverter, layout, PSD, 0.1, 2.4, 1.8, 3.6)
    gate = (0.85, 0.1, 1.05, 3.6) if change != "gate" else (0.9, 0.1, 1.1, 3.6)
    box(inverter, layout, GATPOLY, *gate)
    for y in (0.5, 2.9):
        box(inverter, layout, CONT, 0.45, y, 0.61, y + 0.16)
    box(inverter, layout, METAL1, 0.3, 0.4, 0.7, 3.3)

    via = layout.create_cell("via")
    box(via, layout, METAL1, 0, 0, 0.4, 0.4)
    box(via, layout, VIA1, 0.1, 0.1, 0.3, 0.3)
    metal2 = (0, 0, 0.4, 0.4) if change != "metal" else (0, 0, 0.4, 0.8)
    box(via, layout, METAL2, *metal2)

    thick = layout.create_cell("thick_oxide")
    box(thick, layout, THICK_GATE_OX, 0, 0, 5, 5)
    box(thick, layout, ACTIV, 1, 1, 4, 4)

    top = layout.create_cell("chip")
    moved = 20.0 if change != "instance" else 20.48
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(10.0, 10.0))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(moved, 10.0))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.R180, db.DVector(40.0, 20.0))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(50.0, 10.0)),
                                 db.DVector(2.4, 0), db.DVector(0, 3.78), 4, 2))
    top.insert(db.DCellInstArray(thick.cell_index(), db.DTrans(db.DVector(70.0, 10.0))))
    vias = [(12.0, 30.0), (22.0, 30.0)] + ([(32.0, 30.0)] if change == "metal" else [])
    for x, y in vias:
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(x, y))))

    # FILL
    # Active and poly fill in the top cell, metal fill too
    for index in range(6):
        if change == "fill" and index == 3:
            continue
        box(top, layout, ACTIV_FILL, 5.0 * index, 50.0, 5.0 * index + 2.0, 52.0)
        box(top, layout, GATPOLY_FILL, 5.0 * index, 55.0, 5.0 * index + 1.0, 57.0)
    for index in range(6 if change != "metal" else 9):
        box(top, layout, METAL1_FILL, 4.0 * index, 60.0, 4.0 * index + 3.0, 63.0)

    # A cell with an N-well only in the bad file
    if change == "extra":
        extra = layout.create_cell("well_tap")
        box(extra, layout, NWELL, 0, 0, 2, 2)
        top.insert(db.DCellInstArray(extra.cell_index(), db.DTrans(db.DVector(80.0, 10.0))))
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    chip().write(str(folder / "reference.gds"))
    # Metal only, which must pass
    chip("metal").write(str(folder / "metal.gds"))
    # One front-end change a file, each of which must fail
    for change in ("gate", "instance", "fill", "extra"):
        chip(change).write(str(folder / f"{change}.gds"))


if __name__ == "__main__":
    main()
