"""Spacing of the routing metals over a whole GDS, at every edge length.

    $PYTHON_EXE checks/metal_spacing.py --gds LEVEL.gds --layer-map PLATFORM.lyt [--top CELL]
        [--pending signoff/pending --key LEVEL]

A rule whose row metal_spacing/LEVEL/RULE stands in the pending list is printed
as a miss and does not fail the check; a row under which nothing fails does.
"""

import argparse
import re
import sys
import time

import klayout.db as db

# ASAP7 design rule manual, sections 3.12, 3.14 and 3.16 (nm)
SIDE_TIP_LAYERS = ("M1", "M2", "M3")
LONG_EDGE = 36
TINY_EDGE = 24
SIDE_TIP_RULES = (
    ("S.1", "long", "long", 18),
    ("S.2", "short", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "tiny", "tiny", 31),
    ("S.5", "tiny", "mid", 31),
)

# preferred direction, spacing across it (S.1) and along it (S.2)
ONE_WAY_LAYERS = {
    "M4": ("horizontal", 24, 40),
    "M5": ("vertical", 24, 40),
    "M6": ("horizontal", 32, 40),
    "M7": ("vertical", 32, 40),
}

SHOWN = 5


def layer_map(path):
    """Layer name to GDS layer and datatype, from the platform's technology file."""
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(path).read()):
        found.setdefault(name, (int(layer), int(datatype)))
    return found


def where(pair, dbu):
    box = pair.bbox()
    return "(%.3f, %.3f)" % (box.center().x * dbu, box.center().y * dbu)


def pending_rows(path, level):
    """Rules of this level that the pending list holds as misses."""
    rows = set()
    if path:
        prefix = "metal_spacing/%s/" % level
        for line in open(path):
            words = line.split()
            if words and words[0].startswith(prefix):
                rows.add(words[0][len(prefix):])
    return rows


def report(name, pairs, dbu, value, pending):
    """Prints one rule's result and returns the number of gaps under its value that fail the check."""
    count = pairs.count()
    if count == 0:
        if name in pending:
            print("FAIL %s: no gap under %d nm, but the pending list holds a row for it" % (name, value))
            return 1
        print("PASS %s: no gap under %d nm" % (name, value))
        return 0
    places = []
    for pair in pairs.each():
        places.append((pair.bbox().center().y, pair.bbox().center().x, pair))
        if len(places) >= 1000:
            break
    places.sort(key=lambda item: (item[0], item[1]))
    shown = "; ".join("%s %.1f nm" % (where(pair, dbu), pair.distance() * dbu * 1000)
                      for _, _, pair in places[:SHOWN])
    if name in pending:
        print("PASS %s: %d gaps under %d nm, at %s, pending" % (name, count, value, shown))
        return 0
    print("FAIL %s: %d gaps under %d nm, at %s" % (name, count, value, shown))
    return count


def side_tip_checks(metal, region, dbu, pending):
    """M1 to M3: the edge-length classes of the manual, as edge pairs of facing edges."""
    nm = lambda value: int(round(value / 1000.0 / dbu))
    edges = region.edges()
    classes = {
        "long": edges.with_length(nm(LONG_EDGE) + 1, None, False),
        "mid": edges.with_length(nm(TINY_EDGE), nm(LONG_EDGE) + 1, False),
        "tiny": edges.with_length(0, nm(TINY_EDGE), False),
    }
    classes["short"] = classes["mid"] + classes["tiny"]
    misses = 0
    for rule, first, second, value in SIDE_TIP_RULES:
        if first == second:
            pairs = classes[first].space_check(nm(value), False, db.Metrics.Projection)
        else:
            pairs = classes[first].separation_check(classes[second], nm(value), False, db.Metrics.Projection)
        misses += report("%s.%s" % (metal, rule), pairs, dbu, value, pending)
    return misses


def one_way_checks(metal, region, dbu, pending):
    """M4 to M7: spacing across and along the preferred direction, whatever the edge lengths."""
    nm = lambda value: int(round(value / 1000.0 / dbu))
    direction, across, along = ONE_WAY_LAYERS[metal]
    edges = region.edges()
    horizontal = edges.with_angle(0, False)
    vertical = edges.with_angle(90, False)
    if direction == "horizontal":
        across_edges, along_edges = horizontal, vertical
    else:
        across_edges, along_edges = vertical, horizontal
    misses = report("%s.S.1" % metal, across_edges.space_check(nm(across), False, db.Metrics.Projection),
                    dbu, across, pending)
    misses += report("%s.S.2" % metal, along_edges.space_check(nm(along), False, db.Metrics.Projection),
                     dbu, along, pending)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", help="top cell; the GDS's only top cell if left out")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7")
    parser.add_argument("--pending", help="pending list, whose metal_spacing/KEY/RULE rows are held misses")
    parser.add_argument("--key", help="level's name in the pending rows; the top cell's if left out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print("ERROR no cell %s in %s" % (args.top, args.gds))
            return 2
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print("ERROR %s has %d top cells; name one with --top" % (args.gds, len(tops)))
            return 2
        top = tops[0]
    dbu = layout.dbu
    numbers = layer_map(args.layer_map)
    pending = pending_rows(args.pending, args.key or top.name)
    checked = set()

    misses = 0
    for metal in args.layers.split(","):
        if metal not in numbers:
            print("ERROR %s is not in %s" % (metal, args.layer_map))
            return 2
        index = layout.find_layer(*numbers[metal])
        if index is None:
            print("ERROR %s has no %s shapes" % (args.gds, metal))
            return 2
        start = time.time()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            print("ERROR %s has no %s shapes" % (args.gds, metal))
            return 2
        if metal in SIDE_TIP_LAYERS:
            misses += side_tip_checks(metal, region, dbu, pending)
            checked.update("%s.%s" % (metal, rule[0]) for rule in SIDE_TIP_RULES)
        elif metal in ONE_WAY_LAYERS:
            misses += one_way_checks(metal, region, dbu, pending)
            checked.update(("%s.S.1" % metal, "%s.S.2" % metal))
        else:
            print("ERROR no spacing rules for %s" % metal)
            return 2
        print("note: %s, %d polygons, %.0f s" % (metal, region.count(), time.time() - start))

    for rule in sorted(pending - checked):
        print("FAIL %s: the pending list holds a row for a rule that this run did not check" % rule)
        misses += 1

    print("SPACING %s: %d gaps under the rules in %s" % ("PASS" if misses == 0 else "FAIL", misses, top.name))
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
