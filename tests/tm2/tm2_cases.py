#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tm2_cases.py            Small GDS cases for the TM2.bR check
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
METAL5    = (67, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))


def write_case(folder, name, violations):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    metal = layout.layer(*TOPMETAL2)

    # ring, 10 um wide, and two straps across it
    box(cell, metal, 0, 0, 1000, 10)
    box(cell, metal, 0, 590, 1000, 600)
    box(cell, metal, 0, 0, 10, 600)
    box(cell, metal, 990, 0, 1000, 600)
    box(cell, metal, 10, 100, 990, 110)
    box(cell, metal, 10, 116, 990, 126)

    # legal near misses: narrow pair, short run, run of exactly 50 um,
    # a line of exactly 5 um
    box(cell, metal, 100, 200, 300, 203)
    box(cell, metal, 100, 206, 300, 209)
    box(cell, metal, 100, 300, 300, 310)
    box(cell, metal, 100, 314, 140, 317)
    box(cell, metal, 400, 300, 600, 310)
    box(cell, metal, 400, 314.9, 450, 317.9)
    box(cell, metal, 100, 400, 300, 405)
    box(cell, metal, 100, 409, 300, 412)

    if violations:
        # strap 4.5 um from the ring, wide line beside a narrow one,
        # and an upright pair just over both limits
        box(cell, metal, 10, 575.5, 990, 585.5)
        box(cell, metal, 600, 200, 800, 210)
        box(cell, metal, 600, 214, 660, 217)
        box(cell, metal, 850, 200, 855.5, 300)
        box(cell, metal, 860.49, 200, 862.49, 251)

    path = os.path.join(folder, name + ".gds")
    layout.write(path)
    return path


def write_no_layer(folder):
    layout = kdb.Layout()
    cell = layout.create_cell("tm2_no_layer")
    box(cell, layout.layer(*METAL5), 0, 0, 100, 10)
    path = os.path.join(folder, "tm2_no_layer.gds")
    layout.write(path)
    return path


if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    print(write_case(folder, "tm2_pass", False))
    print(write_case(folder, "tm2_fail", True))
    print(write_no_layer(folder))
