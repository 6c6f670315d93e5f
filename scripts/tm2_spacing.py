#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tm2_spacing.py          TopMetal2 wide-line spacing (TM2.bR) on a GDS
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    print("TM2 SPACING FAIL: no klayout module in " + sys.executable)
    sys.exit(1)

# TM2.bR of the kit: a line wider than MIN_WIDTH keeps MIN_SPACE from every
# other TopMetal2 shape along a parallel run longer than MIN_RUN.
MIN_SPACE = 5.0
MIN_WIDTH = 5.0
MIN_RUN   = 50.0

# Worst spacing is searched up to this distance.
SEARCH    = 200.0
LAYER     = "TopMetal2.drawing"


def fail(message):
    print("TM2 SPACING FAIL: " + message)
    sys.exit(1)


def kit_layer(layer_file):
    if not os.path.isfile(layer_file):
        fail("missing layer properties " + layer_file)
    for properties in ElementTree.parse(layer_file).getroot().iter("properties"):
        if properties.findtext("name") == LAYER:
            source = properties.findtext("source", "")
            layer, _, datatype = source.partition("@")[0].partition("/")
            if layer.isdigit() and datatype.isdigit():
                return int(layer), int(datatype)
    fail(f"{layer_file} has no {LAYER} layer")


def run_length(pair):
    # overlap of the two edges, measured along the first
    first = pair.first
    second = pair.second
    direction = first.d()
    length = first.length()
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * direction.x + (point.y - first.p1.y) * direction.y) / length
             for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def inside(region, edge):
    # A polygon's edges keep its inside on their right, so a point just to
    # the right of the edge's middle lies in the line that the edge bounds.
    middle_x = (edge.p1.x + edge.p2.x) // 2
    middle_y = (edge.p1.y + edge.p2.y) // 2
    direction = edge.d()
    length = max(abs(direction.x), abs(direction.y))
    step_x = 2 * direction.y // length
    step_y = -2 * direction.x // length
    probe = kdb.Box(middle_x + step_x - 1, middle_y + step_y - 1, middle_x + step_x + 1, middle_y + step_y + 1)
    return not kdb.Region(probe).interacting(region).is_empty()


def check(region, wide, limit, dbu):
    # Space and notch alike, so that a strap that joins its ring is measured
    # against the ring too. A pair counts when either edge bounds a wide part.
    pairs = region.space_check(round(limit / dbu), False, kdb.Metrics.Projection, None,
                               round(MIN_RUN / dbu) + 1, None)
    return [pair for pair in pairs.each() if inside(wide, pair.first) or inside(wide, pair.second)]


def main():
    default_lyp = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--layer-file", default=default_lyp)
    arguments = parser.parse_args()

    layer, datatype = kit_layer(arguments.layer_file)
    if not os.path.isfile(arguments.gds):
        fail("missing " + arguments.gds)

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    dbu = layout.dbu

    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{arguments.gds} has no layer {layer}/{datatype} ({LAYER})")
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        fail(f"no {LAYER} shapes in {top.name}")

    # Opening by half the width keeps the parts wider than MIN_WIDTH, as the
    # kit's deck does. Unlike the deck, inductor regions are not left out.
    half = round(MIN_WIDTH / 2 / dbu)
    wide = region.sized(-half).sized(half)

    print(f"{arguments.gds}, cell {top.name}, layer {layer}/{datatype}")
    print(f"shapes {region.count()}, wider than {MIN_WIDTH} um {wide.count()}")
    print(f"rule: {MIN_SPACE} um beside a line wider than {MIN_WIDTH} um for a run over {MIN_RUN} um")

    if wide.is_empty():
        print(f"worst spacing: no line wider than {MIN_WIDTH} um")
        print("TM2 SPACING PASS")
        return 0

    # worst spacing
    nearby = check(region, wide, SEARCH, dbu)
    if nearby:
        worst = min(nearby, key=lambda pair: pair.distance())
        box = worst.bbox()
        print(f"worst spacing: {worst.distance() * dbu:.3f} um over {run_length(worst) * dbu:.2f} um "
              f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    else:
        print(f"worst spacing: no parallel run within {SEARCH} um")

    # violations
    violations = sorted(check(region, wide, MIN_SPACE, dbu), key=lambda pair: pair.distance())
    for pair in violations:
        box = pair.bbox()
        print(f"violation: spacing {pair.distance() * dbu:.3f} um, run {run_length(pair) * dbu:.2f} um, "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if violations:
        print(f"TM2 SPACING FAIL: {len(violations)} violations")
        return 1
    print("TM2 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
