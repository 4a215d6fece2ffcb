"""Cut a block's pins out of the whole-layer obstructions of its abstract LEF.

A whole-layer obstruction also covers the block's own pins, and the router at
the level above then finds no access to them (DRT-0073), nor room for the supply
vias onto the straps. Each pin shape, grown by one pitch of its layer, is taken
out of the obstruction on its layer.

With --along N, each hole grows by N pitches more along its layer's direction,
so that a wire that ends on a pin at the block's edge keeps its end-of-line
keep-out (one pitch to each side and ahead of the end) clear of the
obstruction behind the pin.

    python3 flow/open_pins.py [--along N] TECH.lef BLOCK_IN.lef BLOCK_OUT.lef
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


def main(tech_path, in_path, out_path, along=0.0):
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

    # obstructions, rewritten layer by layer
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
                for piece in subtract(tuple(float(value) for value in match.groups()), holes):
                    out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % ((indent,) + piece))
                opened += 1
                continue
        out.append(line)

    open(out_path, "w").write("\n".join(out))
    print("open_pins: %d obstructions opened around the pins of %s" % (opened, ", ".join(sorted(pins))))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    along = 0.0
    if arguments[:1] == ["--along"]:
        along = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit(__doc__)
    main(*arguments, along=along)
