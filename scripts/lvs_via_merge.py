#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lvs_via_merge.py        Shorts of signoff's LVS against the drawn layout
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    print("LVS VIA MERGE FAIL: no klayout module in " + sys.executable)
    sys.exit(1)

# GDS layers of the kit, bottom up
METALS = [("Metal1", [(8, 0), (8, 2)]), ("Metal2", [(10, 0), (10, 2)]),
          ("Metal3", [(30, 0), (30, 2)]), ("Metal4", [(50, 0), (50, 2)]),
          ("Metal5", [(67, 0), (67, 2)]), ("TopMetal1", [(126, 0), (126, 2)]),
          ("TopMetal2", [(134, 0), (134, 2)])]
VIAS = [("Via1", (19, 0)), ("Via2", (29, 0)), ("Via3", (49, 0)),
        ("Via4", (66, 0)), ("TopVia1", (125, 0)), ("TopVia2", (133, 0))]
POLY = (5, 0)
CONT = (6, 0)
PIN_TEXT = (8, 25)
BOUNDARY = (189, 4)

# The kit's Magic input rules read each cut of Via1 to Via4 grown by 5 nm and
# close gaps of up to 210 nm, so two cuts 220 nm apart, the minimum spacing,
# become one contact even when they belong to different nets.
MAGIC_SIZING = [5, 105, -105, -95, 95]
MAGIC_VIAS = {"Via1", "Via2", "Via3", "Via4"}

SHORT = re.compile(r"(\S+) \[(\S+)/(\S+) \((-?[\d.]+), (-?[\d.]+)\)\] with "
                   r"(\S+) \[(\S+)/(\S+) \((-?[\d.]+), (-?[\d.]+)\)\]")
COUNT = re.compile(r"^(\d+) shorts?: ")


def fail(text):
    print("LVS VIA MERGE FAIL: " + text)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Shorts that signoff reported
# -----------------------------------------------------------------------------

def read_shorts(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    check = report.get("checks", {}).get("lvs")
    if check is None:
        fail("%s holds no lvs check" % path)
    items = [item for item in check.get("items", []) if item.get("name") == "shorts"]
    if len(items) != 1:
        fail("%s holds %d lvs shorts items, not one" % (path, len(items)))
    text = items[0].get("text", "")
    if items[0].get("status") == "pass":
        return [], text
    count = COUNT.match(text)
    if count is None:
        fail("unparsed shorts item: " + text)
    shorts = []
    for match in SHORT.finditer(text):
        groups = match.groups()
        shorts.append(((groups[0], "%s/%s" % groups[1:3], float(groups[3]), float(groups[4])),
                       (groups[5], "%s/%s" % groups[6:8], float(groups[8]), float(groups[9]))))
    if len(shorts) != int(count.group(1)):
        fail("%s shorts reported, %d parsed: %s" % (count.group(1), len(shorts), text))
    return shorts, text


# -----------------------------------------------------------------------------
# Connectivity of a clipped area
# -----------------------------------------------------------------------------

def extract(layout, cell, magic):
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    regions = {}

    def source(name, pairs):
        region = None
        for number, datatype in pairs:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            part = l2n.make_layer(index, "%s_%d_%d" % (name, number, datatype))
            region = part if region is None else region + part
        if region is None:
            region = l2n.make_layer(name + "_empty")
        return region

    regions["GatPoly"] = source("GatPoly", [POLY])
    regions["Cont"] = source("Cont", [CONT])
    for name, pairs in METALS:
        regions[name] = source(name, pairs)
    for name, pair in VIAS:
        region = source(name, [pair])
        if magic and name in MAGIC_VIAS:
            for step in MAGIC_SIZING:
                region = region.sized(step)
        regions[name] = region
    for name, region in regions.items():
        if not l2n.is_persisted(region):
            l2n.register(region, name)
        l2n.connect(region)

    l2n.connect(regions["GatPoly"], regions["Cont"])
    l2n.connect(regions["Cont"], regions["Metal1"])
    metals = [name for name, _ in METALS]
    for (via, _), below, above in zip(VIAS, metals, metals[1:]):
        l2n.connect(regions[below], regions[via])
        l2n.connect(regions[via], regions[above])
    l2n.extract_netlist()
    return l2n, regions


# signoff names a pin by its instance and the centre of the instance's
# boundary, so the pin is found by its label inside that instance.
def pin_point(layout, top, centre, pin):
    boundary = layout.find_layer(*BOUNDARY)
    label = layout.find_layer(*PIN_TEXT)
    if boundary is None or label is None:
        return None
    search = kdb.DBox(centre, centre).enlarged(0.01, 0.01)
    for instance in top.each_touching_inst(search.to_itype(layout.dbu)):
        trans = instance.dcplx_trans
        outline = instance.cell.dbbox_per_layer(boundary).transformed(trans)
        if outline.empty() or outline.center().distance(centre) > 0.01:
            continue
        for shape in instance.cell.shapes(label).each():
            if shape.is_text() and shape.text_string == pin:
                return trans * shape.dtext.position()
    return None


def probe(l2n, regions, point):
    for name, _ in METALS:
        net = l2n.probe_net(regions[name], point)
        if net is not None:
            return net
    return None


def merged_cuts(l2n, regions, net_a, net_b):
    joins = []
    for name, _ in VIAS:
        if name not in MAGIC_VIAS:
            continue
        cuts_a = l2n.shapes_of_net(net_a, regions[name], True)
        cuts_b = l2n.shapes_of_net(net_b, regions[name], True)
        if cuts_a.is_empty() or cuts_b.is_empty():
            continue
        pairs = cuts_a.separation_check(cuts_b, 221, False, kdb.Region.Projection)
        for pair in pairs.each():
            joins.append((name, pair.distance(), pair.bbox().center()))
    return joins


# -----------------------------------------------------------------------------
# Each short, drawn and as the kit's Magic rules read it
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--margin", type=float, default=30.0)
    args = parser.parse_args()

    shorts, text = read_shorts(args.report)
    if not shorts:
        print("LVS VIA MERGE PASS: signoff reported no short (%s)" % text)
        return

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("cannot read %s (%s)" % (args.gds, error))
    top = layout.top_cell()
    dbu = layout.dbu

    misses = 0
    for index, (first, second) in enumerate(shorts, 1):
        label = "%s with %s" % (first[0], second[0])
        points = []
        for net, terminal, x, y in (first, second):
            point = pin_point(layout, top, kdb.DPoint(x, y), terminal.split("/")[-1])
            if point is None:
                fail("short %d (%s): no label of %s in an instance centred at (%.2f, %.2f)"
                     % (index, label, terminal, x, y))
            points.append(point)
        area = kdb.DBox(points[0], points[1]).enlarged(args.margin, args.margin)
        clip = layout.cell(layout.clip(top.cell_index(), area.to_itype(dbu)))
        clip.flatten(True)

        nets = {}
        for magic in (False, True):
            l2n, regions = extract(layout, clip, magic)
            found = [probe(l2n, regions, point) for point in points]
            if None in found:
                fail("short %d (%s): no metal at %s" % (index, label, points[found.index(None)]))
            nets[magic] = (l2n, regions, found)
        layout.delete_cell(clip.cell_index())

        drawn_l2n, drawn_regions, drawn = nets[False]
        magic_joined = nets[True][2][0].cluster_id == nets[True][2][1].cluster_id
        if drawn[0].cluster_id == drawn[1].cluster_id:
            print("short %d (%s): joined in the drawn layout" % (index, label))
            misses += 1
            continue
        if not magic_joined:
            print("short %d (%s): apart in the drawn layout and under the Magic via rules" % (index, label))
            misses += 1
            continue
        joins = merged_cuts(drawn_l2n, drawn_regions, drawn[0], drawn[1])
        if not joins:
            print("short %d (%s): apart in the drawn layout, joined under the Magic via rules, "
                  "no cut pair found" % (index, label))
            misses += 1
            continue
        for name, distance, centre in joins:
            print("short %d (%s): apart in the drawn layout, %s cuts %.3f um apart at (%.2f, %.2f)"
                  % (index, label, name, distance * dbu, centre.x * dbu, centre.y * dbu))

    if misses:
        fail("%d of %d shorts not explained by merged via cuts" % (misses, len(shorts)))
    print("LVS VIA MERGE PASS: %d of %d shorts are different-net via cuts at minimum spacing"
          % (len(shorts), len(shorts)))


if __name__ == "__main__":
    main()
