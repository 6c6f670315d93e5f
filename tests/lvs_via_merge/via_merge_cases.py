#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# via_merge_cases.py      Small layouts and reports for the via merge check
# -----------------------------------------------------------------------------

import json
import os
import sys

import klayout.db as kdb

METAL1     = (8, 0)
METAL1_PIN = (8, 2)
PIN_TEXT   = (8, 25)
VIA1       = (19, 0)
METAL2     = (10, 0)
BOUNDARY   = (189, 4)

CUT   = 0.19
WIDTH = 0.20


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))


# Two nets, each from a cell pin up through a Via1 cut to a Metal2 stub.
# The cuts face each other across the gap, as two single-cut vias of
# neighbouring wires.
def write_layout(path, gap, bridge):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fmux")
    pin_cell = layout.create_cell("pin_cell")
    box(pin_cell, layout, BOUNDARY, 0, 0, 1.92, 3.78)
    box(pin_cell, layout, METAL1, 0.80, 1.60, 1.12, 2.20)
    box(pin_cell, layout, METAL1_PIN, 0.80, 1.60, 1.12, 2.20)
    pin_cell.shapes(layout.layer(*PIN_TEXT)).insert(kdb.DText("A", kdb.DTrans(kdb.DVector(0.96, 1.90))))
    top.insert(kdb.DCellInstArray(pin_cell.cell_index(), kdb.DTrans(kdb.DVector(0.0, 0.0))))
    top.insert(kdb.DCellInstArray(pin_cell.cell_index(), kdb.DTrans(kdb.DVector(0.0, 7.56))))

    left = 5.0
    right = left + CUT + gap
    for x, pin_y in ((left, 1.90), (right, 9.46)):
        y = 5.0
        box(top, layout, VIA1, x, y, x + CUT, y + CUT)
        box(top, layout, METAL1, x - 0.005, y - 0.05, x + CUT + 0.005, y + CUT + 0.05)
        box(top, layout, METAL2, x - 0.005, y - 0.05, x + CUT + 0.005, y + CUT + 0.05)
        # Metal1 from the via down or up to its pin
        low, high = sorted((y, pin_y))
        box(top, layout, METAL1, x - 0.005, low - 0.1, x + CUT + 0.005, high + 0.1)
        box(top, layout, METAL1, 0.96, pin_y - 0.1, x + CUT, pin_y + 0.1)
    if bridge:
        box(top, layout, METAL2, left, 5.0, right + CUT, 5.0 + WIDTH)
    layout.write(path)


def write_report(path, text, status="fail"):
    report = {"checks": {"lvs": {"status": status, "items": [
        {"name": "opens", "status": "pass", "text": "0 opens"},
        {"name": "shorts", "status": status, "text": text}]}}}
    with open(path, "w") as handle:
        json.dump(report, handle)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    short = "1 shorts: net_a [u_a/A (0.96, 1.89)] with net_b [u_b/A (0.96, 9.45)]"

    write_layout(os.path.join(folder, "merged.gds"), 0.22, False)
    write_layout(os.path.join(folder, "bridged.gds"), 0.22, True)
    write_layout(os.path.join(folder, "apart.gds"), 0.24, False)
    write_report(os.path.join(folder, "short.json"), short)
    write_report(os.path.join(folder, "clean.json"), "0 shorts", "pass")
    write_report(os.path.join(folder, "miscounted.json"), short.replace("1 shorts", "2 shorts"))
    write_report(os.path.join(folder, "unplaced.json"), short.replace("(0.96, 9.45)", "(40.0, 40.0)"))
    with open(os.path.join(folder, "no_lvs.json"), "w") as handle:
        json.dump({"checks": {}}, handle)


if __name__ == "__main__":
    main()
