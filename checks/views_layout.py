"""Compare a block's abstract LEF with its GDS: outline, pins and supply pins.

    $PYTHON_EXE checks/views_layout.py --lef BLOCK.lef --gds BLOCK.gds --tech-lef TECH.lef \
        --layer-map PLATFORM.lyt --supply-layer M9
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

failures = 0


def result(name, passed, text):
    global failures
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
    if not passed:
        failures += 1


def layer_map(path):
    """LEF layer name and purpose to GDS layer and datatype, from the platform's technology file."""
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(path).read()):
        found[name] = (int(layer), int(datatype))
    return found


def read_lef(path, dbu):
    """The macro's name, size and pins (name -> use and layer -> boxes in database units)."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and macro and size is None:
            size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": defaultdict(set)}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif section == "pin" and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            pins[pin]["shapes"][layer].add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return macro, size, pins


def box_tuple(box):
    return (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--supply-layer", required=True)
    options = parser.parse_args()

    layers = layer_map(options.layer_map)

    # GDS
    gds = db.Layout()
    try:
        gds.read(options.gds)
    except RuntimeError as error:
        result("gds", False, "%s does not load: %s" % (options.gds, error))
        return
    top = gds.top_cell()
    dbu = gds.dbu

    # LEF, through the layout tool's own reader and as text
    technology = db.Technology()
    technology.load(options.layer_map)
    reading = technology.load_layout_options
    reading.lefdef_config.lef_files = [options.tech_lef]
    reading.lefdef_config.read_lef_with_def = False
    reading.lefdef_config.dbu = dbu
    abstract = db.Layout()
    try:
        abstract.read(options.lef, reading)
    except RuntimeError as error:
        result("lef", False, "%s does not load: %s" % (options.lef, error))
        return
    macro, size, pins = read_lef(options.lef, dbu)
    abstract_cell = abstract.cell(macro) if macro else None
    result("load", abstract_cell is not None and top.name == macro,
           "LEF macro %s and GDS top cell %s, %d pins in the LEF, database unit %g um" % (
               macro, top.name, len(pins), dbu))
    if abstract_cell is None:
        return

    # Every pin shape of the text must be one that the layout tool read.
    read_shapes = defaultdict(set)
    for layer_name in {layer for pin in pins.values() for layer in pin["shapes"]}:
        index = abstract.find_layer(*layers.get(layer_name + ".PIN", (-1, -1)))
        if index is not None:
            for shape in abstract_cell.shapes(index).each():
                read_shapes[layer_name].add(box_tuple(shape.bbox()))
    unread = [(name, layer) for name, pin in pins.items() for layer, boxes in pin["shapes"].items()
              if not boxes <= read_shapes[layer]]
    result("lef shapes", not unread, "every pin shape of the LEF read by the layout tool" if not unread else
           "%d pin layers not read as written: %s" % (len(unread), " ".join("%s/%s" % item for item in unread[:6])))

    # outline: the LEF's size against the GDS's die area, and the layout's extent
    die_layer = gds.find_layer(*layers["DIEAREA"])
    die_boxes = [shape.bbox() for shape in top.shapes(die_layer).each()] if die_layer is not None else []
    outline = db.Box(0, 0, size[0], size[1]) if size else None
    result("outline", len(die_boxes) == 1 and die_boxes[0] == outline,
           "LEF %.3f x %.3f um, GDS die area %s" % (
               size[0] * dbu, size[1] * dbu,
               " ".join("(%.3f %.3f) (%.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
                        for box in die_boxes) or "missing"))
    overhang = {}
    for index in gds.layer_indexes():
        box = top.bbox(index)
        if box.empty() or outline is None or outline.contains(box.p1) and outline.contains(box.p2):
            continue
        info = gds.get_info(index)
        overhang["%d/%d" % (info.layer, info.datatype)] = max(
            outline.left - box.left, outline.bottom - box.bottom, box.right - outline.right, box.top - outline.top)
    result("extent", not overhang, "every shape of the GDS inside the outline" if not overhang else
           "shapes up to %.1f nm outside the outline on layers %s" % (
               max(overhang.values()) * dbu * 1000, " ".join(sorted(overhang))))

    # Pins of the GDS: shapes on the pin purpose, named by the label that
    # stands on one of them. The shapes carry their net's name, which for a
    # port driven from inside can differ from the port's (scan_out[0] on the
    # net scan_tail_0), so every shape of that net takes the label's name.
    names = {value: key[:-4] for key, value in layers.items() if key.endswith(".PIN")}
    net_shapes = defaultdict(lambda: defaultdict(set))
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        layer_name = names.get((info.layer, info.datatype))
        if layer_name is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(1)
            net_shapes[str(net) if net is not None else ""][layer_name].add(box_tuple(shape.bbox()))
    labels = defaultdict(list)
    for key, (layer, datatype) in layers.items():
        if key.endswith(".LABEL"):
            index = gds.find_layer(layer, datatype)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels[shape.text.string].append((key[:-6], shape.text.x, shape.text.y))
    gds_pins = {}
    for name, places in labels.items():
        for layer, x, y in places:
            for net, shapes in net_shapes.items():
                if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in shapes.get(layer, ())):
                    gds_pins[name] = shapes
    unnamed = sorted(net or "(no net)" for net, shapes in net_shapes.items() if all(shapes is not pin for pin in gds_pins.values()))
    result("gds pins", not unnamed, "every pin shape of the GDS under a label" if not unnamed else
           "%d nets with pin shapes and no label: %s" % (len(unnamed), " ".join(unnamed[:8])))

    only_lef = sorted(set(pins) - set(gds_pins))
    only_gds = sorted(set(gds_pins) - set(pins))
    result("pin names", not only_lef and not only_gds,
           "%d pins in both" % len(set(pins) & set(gds_pins)) +
           (", in the LEF only: " + " ".join(only_lef[:8]) if only_lef else "") +
           (", in the GDS only: " + " ".join(only_gds[:8]) if only_gds else ""))

    moved = []
    for name in sorted(set(pins) & set(gds_pins)):
        lef_shapes = pins[name]["shapes"]
        gds_shapes = gds_pins[name]
        if {layer: boxes for layer, boxes in lef_shapes.items() if boxes} != \
           {layer: boxes for layer, boxes in gds_shapes.items() if boxes}:
            layer = sorted(set(lef_shapes) | set(gds_shapes))[0]
            lef_box = sorted(lef_shapes.get(layer, {(0, 0, 0, 0)}))[0]
            gds_box = sorted(gds_shapes.get(layer, {(0, 0, 0, 0)}))[0]
            moved.append("%s on %s (LEF %s, GDS %s)" % (
                name, layer, " ".join("%.3f" % (value * dbu) for value in lef_box),
                " ".join("%.3f" % (value * dbu) for value in gds_box)))
    result("pin shapes", not moved, "every pin on the same layers and places in both" if not moved else
           "%d pins differ: %s" % (len(moved), "; ".join(moved[:4])))

    # supply pins on the top supply layer
    supply_text = []
    supply_ok = True
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        named = [name for name, pin in pins.items() if pin["use"] == use]
        straps = sum(len(pins[name]["shapes"].get(options.supply_layer, ())) for name in named)
        gds_straps = sum(len(gds_pins[name].get(options.supply_layer, ())) for name in named if name in gds_pins)
        supply_ok = supply_ok and bool(named) and straps > 0 and straps == gds_straps
        supply_text.append("%s %s: %d shapes on %s in the LEF, %d in the GDS" % (
            use.lower(), "/".join(named) or "none", straps, options.supply_layer, gds_straps))
    result("supply pins", supply_ok, ", ".join(supply_text))

    layers_used = defaultdict(int)
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            for layer in pin["shapes"]:
                layers_used[layer] += 1
    print("note: signal pins by layer: %s" % ", ".join("%s %d" % item for item in sorted(layers_used.items())))


if __name__ == "__main__":
    main()
    print("VIEWS %s: LEF against GDS, %d failed" % ("FAIL" if failures else "PASS", failures))
    sys.exit(1 if failures else 0)
