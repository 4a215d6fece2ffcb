"""Cut a block's pins out of the whole-layer obstructions of its abstract LEF.

A whole-layer obstruction also covers the block's own pins, and the router at
the level above then finds no access to them (DRT-0073), nor room for the supply
vias onto the straps. Each pin shape, grown by one pitch of its layer, is taken
out of the obstruction on its layer.

With --along N, each hole grows by N pitches more along its layer's direction,
so that a wire that ends on a pin at the block's edge keeps its end-of-line
keep-out (one pitch to each side and ahead of the end) clear of the
obstruction behind the pin.

With --metal, the block's own metal in a hole that does not touch a pin goes
back into the obstruction, as drawn in the block's GDS, so that the router
above keeps its spacing to that metal. --metal-list also writes those
rectangles to a file, a line each: layer, then x1 y1 x2 y2 in microns.

    python3 flow/open_pins.py [--along N] [--metal BLOCK.gds PLATFORM.lyt [--metal-list FILE]]
        TECH.lef BLOCK_IN.lef BLOCK_OUT.lef
"""

import re
import sys


def layer_directions(tech_path):
    directions = {}
    layer = None
    for line in open(tech_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return directions


def layer_pitches(tech_path):
    pitches = {}
    layer = None
    for line in open(tech_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer and layer not in pitches:
            values = [float(value) for value in words[1:] if re.fullmatch(r"[\d.]+", value)]
            if values:
                pitches[layer] = min(values)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def subtract(box, holes):
    """Rectangles that cover box less the union of holes, by bands in y."""
    x1, y1, x2, y2 = box
    cuts = {y1, y2}
    for hx1, hy1, hx2, hy2 in holes:
        cuts.update(value for value in (hy1, hy2) if y1 < value < y2)
    levels = sorted(cuts)
    pieces = []
    for low, high in zip(levels, levels[1:]):
        spans = sorted((max(hx1, x1), min(hx2, x2)) for hx1, hy1, hx2, hy2 in holes
                       if hy1 <= low and hy2 >= high and hx2 > x1 and hx1 < x2)
        at = x1
        for start, end in spans:
            if start > at:
                pieces.append((at, low, start, high))
            at = max(at, end)
        if at < x2:
            pieces.append((at, low, x2, high))
    # join pieces of equal width that touch in y
    merged = []
    for piece in sorted(pieces, key=lambda p: (p[0], p[2], p[1])):
        if merged and merged[-1][0] == piece[0] and merged[-1][2] == piece[2] and merged[-1][3] == piece[1]:
            merged[-1] = (piece[0], merged[-1][1], piece[2], piece[3])
        else:
            merged.append(piece)
    return merged


def stream_layers(path):
    """Layer name to GDS layer and datatype, from the platform's technology file."""
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(path).read()):
        found.setdefault(name, (int(layer), int(datatype)))
    return found


def block_metal(gds_path, layer_map_path, pins):
    """The block's metal on each pin layer, less the shapes that touch a pin."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit("open_pins: %s has %d top cells" % (gds_path, len(tops)))
    numbers = stream_layers(layer_map_path)
    scale = 1.0 / layout.dbu
    metal = {}
    for layer, boxes in pins.items():
        if layer not in numbers:
            sys.exit("open_pins: no stream layer for %s in %s" % (layer, layer_map_path))
        index = layout.find_layer(*numbers[layer])
        if index is None:
            sys.exit("open_pins: %s has no %s shapes, where the block has pins" % (gds_path, layer))
        shapes = db.Region(tops[0].begin_shapes_rec(index))
        shapes.merge()
        pin_shapes = db.Region()
        for x1, y1, x2, y2 in boxes:
            pin_shapes.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        metal[layer] = shapes.not_interacting(pin_shapes)
    return metal, layout.dbu


def metal_in_holes(metal, dbu, box, holes):
    """Rectangles of the metal inside the holes and the obstruction, rounded out to the nanometre."""
    import math

    import klayout.db as db

    scale = 1.0 / dbu
    to_box = lambda x1, y1, x2, y2: db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
    opened = db.Region()
    for hole in holes:
        opened.insert(to_box(*hole))
    opened &= db.Region(to_box(*box))
    rects = []
    for piece in (metal & opened).decompose_trapezoids_to_region().each():
        edge = piece.bbox()
        rects.append((math.floor(edge.left * dbu * 1000 + 1e-6) / 1000, math.floor(edge.bottom * dbu * 1000 + 1e-6) / 1000,
                      math.ceil(edge.right * dbu * 1000 - 1e-6) / 1000, math.ceil(edge.top * dbu * 1000 - 1e-6) / 1000))
    return sorted(set(rects))


def main(tech_path, in_path, out_path, along=0.0, metal_paths=None, list_path=None):
    pitches = layer_pitches(tech_path)
    directions = layer_directions(tech_path)
    lines = open(in_path).read().split("\n")

    # pin shapes by layer
    pins = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and section == "pin":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif section == "pin":
            match = RECT.match(line)
            if match:
                pins.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))

    metal = {}
    if metal_paths:
        metal, dbu = block_metal(metal_paths[0], metal_paths[1], pins)

    # obstructions, rewritten layer by layer
    kept = []
    out = []
    section = None
    layer = None
    opened = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            section = "obs"
        elif words and words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif section == "obs" and words and words[0] == "LAYER":
            layer = words[1]
        elif section == "obs" and layer in pins:
            match = RECT.match(line)
            if match:
                grow = pitches.get(layer, 0.0)
                grow_x = grow_y = grow
                if directions.get(layer) == "HORIZONTAL":
                    grow_x += along * grow
                elif directions.get(layer) == "VERTICAL":
                    grow_y += along * grow
                holes = [(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y) for x1, y1, x2, y2 in pins[layer]]
                indent = line[:len(line) - len(line.lstrip())]
                box = tuple(float(value) for value in match.groups())
                for piece in subtract(box, holes):
                    out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % ((indent,) + piece))
                if layer in metal:
                    for piece in metal_in_holes(metal[layer], dbu, box, holes):
                        out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % ((indent,) + piece))
                        kept.append("%s %.3f %.3f %.3f %.3f" % ((layer,) + piece))
                opened += 1
                continue
        out.append(line)

    open(out_path, "w").write("\n".join(out))
    print("open_pins: %d obstructions opened around the pins of %s" % (opened, ", ".join(sorted(pins))))
    if metal_paths:
        print("open_pins: %d rectangles of the block's own metal kept in the holes" % len(kept))
    if list_path:
        open(list_path, "w").write("".join(line + "\n" for line in kept))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    along = 0.0
    metal_paths = None
    list_path = None
    while arguments[:1] in (["--along"], ["--metal"], ["--metal-list"]):
        if arguments[0] == "--along":
            along = float(arguments[1])
            arguments = arguments[2:]
        elif arguments[0] == "--metal":
            metal_paths = arguments[1:3]
            arguments = arguments[3:]
        else:
            list_path = arguments[1]
            arguments = arguments[2:]
    if len(arguments) != 3 or (list_path and not metal_paths):
        sys.exit(__doc__)
    main(*arguments, along=along, metal_paths=metal_paths, list_path=list_path)
