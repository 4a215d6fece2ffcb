#!/usr/bin/env python3
"""Routing tracks of the top's regions against the nets that cross them, from the routed DEF."""

import argparse
import bisect
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


# LEF

def lef_tokens(path):
    text = open(path).read()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def skip_statement(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i + 1


def skip_block(tokens, i, name):
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def read_rect(tokens, i):
    if tokens[i] == "MASK":
        i += 2
    values = [float(value) for value in tokens[i:i + 4]]
    if tokens[i + 4] != ";":
        raise ParseError("RECT with more than four numbers: %s" % " ".join(tokens[i:i + 6]))
    return values, i + 5


def read_layer(tokens, i, layers):
    name = tokens[i]
    i += 1
    layer = {"table": []}
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        word = tokens[i]
        if word in ("TYPE", "DIRECTION") and word.lower() not in layer:
            layer[word.lower()] = tokens[i + 1]
        elif word in ("WIDTH", "PITCH", "SPACING") and word.lower() not in layer:
            layer[word.lower()] = float(tokens[i + 1])
        elif word == "SPACINGTABLE":
            end = skip_statement(tokens, i)
            body = tokens[i:end]
            for index, value in enumerate(body):
                if value == "WIDTH":
                    layer["table"].append((float(body[index + 1]), float(body[index + 2])))
            i = end
            continue
        i = skip_statement(tokens, i)
    if layer.get("type") == "ROUTING":
        if "spacing" not in layer and layer["table"]:
            layer["spacing"] = layer["table"][0][1]
        for key in ("direction", "width", "pitch", "spacing"):
            if key not in layer:
                raise ParseError("routing layer %s has no %s" % (name, key.upper()))
        layers[name] = layer
    return i + 2


def read_fixed_via(tokens, i, vias):
    name = tokens[i]
    i += 1
    if tokens[i].upper() == "DEFAULT":
        i += 1
    shapes = []
    layer = None
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        if tokens[i] == "LAYER":
            layer = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif tokens[i] == "RECT":
            rect, i = read_rect(tokens, i + 1)
            shapes.append((layer, [round(value * 1000) for value in rect]))
        else:
            i = skip_statement(tokens, i)
    vias[name] = shapes
    return i + 2


def read_macro(tokens, i, macros):
    name = tokens[i]
    i += 1
    macro = {"size": None, "pins": defaultdict(list), "use": {}, "obs": []}
    owner = None
    layer = None
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        word = tokens[i]
        if word == "SIZE":
            macro["size"] = (round(float(tokens[i + 1]) * 1000), round(float(tokens[i + 3]) * 1000))
            i = skip_statement(tokens, i)
        elif word == "PIN":
            owner = tokens[i + 1]
            i += 2
        elif word == "OBS":
            owner = None
            i += 1
        elif word == "USE" and owner:
            macro["use"][owner] = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "LAYER":
            layer = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "RECT":
            rect, i = read_rect(tokens, i + 1)
            shape = (layer, [round(value * 1000) for value in rect])
            (macro["pins"][owner] if owner else macro["obs"]).append(shape)
        elif word in ("POLYGON", "PATH"):
            raise ParseError("macro %s: %s shapes are not read" % (name, word))
        elif word in ("PORT", "END"):
            i += 1
        else:
            i = skip_statement(tokens, i) if word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE",
                                                       "PROPERTY", "DIRECTION", "SHAPE") else i + 1
    if macro["size"] is None:
        raise ParseError("macro %s has no SIZE" % name)
    macros[name] = macro
    return i + 2


def read_lef(path, layers, vias, macros):
    tokens = lef_tokens(path)
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "LAYER":
            i = read_layer(tokens, i + 1, layers)
        elif word == "VIA":
            i = read_fixed_via(tokens, i + 1, vias)
        elif word == "MACRO":
            i = read_macro(tokens, i + 1, macros)
        elif word in ("VIARULE", "SITE"):
            i = skip_block(tokens, i + 2, tokens[i + 1])
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            i = skip_block(tokens, i + 1, word)
        elif word == "END":
            i += 2
        else:
            i = skip_statement(tokens, i)


# DEF

def def_statements(path):
    """Yield (section, tokens) for every statement; the section is None outside one."""
    section = None
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                    section = words[0]
                    yield section, None
                    continue
                if words[0] == "END" and not pending:
                    continue
                pending.extend(words)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            else:
                pending.extend(words)
            if pending and pending[-1] == ";":
                yield section, pending
                pending = []
    if pending:
        raise ParseError("DEF ends inside a statement: %s" % " ".join(pending[:8]))


def def_via(tokens):
    """Metal rectangles of a via of the DEF's VIAS section, as (layer, rect)."""
    shapes = []
    keys = [index for index, word in enumerate(tokens) if word == "+"]
    fields = {}
    for index in keys:
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            x1, y1, x2, y2 = (int(tokens[index + n]) for n in (4, 5, 8, 9))
            shapes.append((layer, [x1, y1, x2, y2]))
        else:
            end = keys[keys.index(index) + 1] if keys.index(index) + 1 < len(keys) else len(tokens) - 1
            fields[key] = tokens[index + 2:end]
    if "VIARULE" in fields:
        for key in ("ORIGIN", "OFFSET", "PATTERN"):
            if key in fields:
                raise ParseError("via %s: %s is not read" % (tokens[1], key))
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        # a via of one cut may leave out its rows and columns
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        bottom, _, top = fields["LAYERS"]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes.append((bottom, [-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y]))
        shapes.append((top, [-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y]))
    elif not shapes:
        raise ParseError("via %s has neither RECT nor VIARULE" % tokens[1])
    return shapes


WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_OPTIONS = ("SHAPE", "MASK", "STYLE")


def wiring_pieces(tokens):
    """Split a net statement into its wiring pieces, each beginning with its layer."""
    pieces = []
    current = None
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "+" and tokens[i + 1] in WIRING_STARTS:
            current = []
            pieces.append(current)
            i += 2
        elif word == "+" and tokens[i + 1] not in WIRING_OPTIONS:
            current = None
            i += 1
        elif word == "NEW" and current is not None:
            current = []
            pieces.append(current)
            i += 1
        else:
            if current is not None and word != ";":
                current.append(word)
            i += 1
    return pieces


def read_piece(piece, special, vias):
    """Return (layer, width, segments, placed vias) of one wiring piece."""
    layer = piece[0]
    i = 1
    width = None
    if special:
        width = int(piece[1])
        i = 2
    points = []
    segments = []
    placed = []
    after_via = False
    while i < len(piece):
        word = piece[i]
        if word == "+" and piece[i + 1] in WIRING_OPTIONS:
            i += 3
        elif word == "TAPER":
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif word == "(":
            end = piece.index(")", i)
            x, y = piece[i + 1], piece[i + 2]
            last = points[-1] if points else None
            if (x == "*" or y == "*") and last is None:
                raise ParseError("wire starts with '*': %s" % " ".join(piece))
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if after_via:
                raise ParseError("path goes on after a via: %s" % " ".join(piece))
            if last is not None:
                if point[0] != last[0] and point[1] != last[1]:
                    raise ParseError("diagonal wire: %s" % " ".join(piece))
                segments.append((last, point))
            points.append(point)
            i = end + 1
        elif word == "RECT":
            end = piece.index(")", i)
            i = end + 1
        elif word == "VIRTUAL":
            points = []
            i += 1
        elif word in vias:
            if not points:
                raise ParseError("via without a point: %s" % " ".join(piece))
            placed.append((word, points[-1]))
            after_via = True
            i += 1
        else:
            raise ParseError("unparsed wiring word %r in: %s" % (word, " ".join(piece[:12])))
    return layer, width, segments, placed


def wire_rect(start, end, width):
    """A special wire's rectangle; its ends are not extended."""
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if x1 == x2:
        return [x1 - half, min(y1, y2), x1 + half, max(y1, y2)]
    return [min(x1, x2), y1 - half, max(x1, x2), y1 + half]


def transform(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        pass
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    else:
        raise ParseError("orientation %s is not handled" % orient)
    return [x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]]


def read_def(path, vias, want_nets=True):
    design = {"die": None, "tracks": defaultdict(set), "rows": [], "components": {}, "pins": {},
              "supply": defaultdict(list), "segments": defaultdict(list), "nets": [], "sections": set()}
    for section, tokens in def_statements(path):
        if tokens is None:
            design["sections"].add(section)
            continue
        word = tokens[0]
        if section is None:
            if word == "DIEAREA":
                numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
                design["die"] = numbers
            elif word == "TRACKS":
                start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                axis = tokens[1]
                for layer in tokens[8:tokens.index(";")]:
                    design["tracks"][(layer, axis)].update(range(start, start + count * step, step))
            elif word == "ROW":
                design["rows"].append((int(tokens[3]), int(tokens[4])))
            elif word == "UNITS" and int(tokens[3]) != 1000:
                raise ParseError("DEF units of %s a micron, 1000 expected" % tokens[3])
        elif section == "VIAS":
            vias[tokens[1]] = def_via(tokens)
        elif section == "COMPONENTS":
            if "PLACED" in tokens or "FIXED" in tokens:
                at = tokens.index("(")
                design["components"][tokens[1]] = (tokens[2], (int(tokens[at + 1]), int(tokens[at + 2])),
                                                   tokens[at + 4])
        elif section == "PINS":
            layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
            if "PLACED" in tokens or "FIXED" in tokens:
                at = max(index for index, value in enumerate(tokens) if value in ("PLACED", "FIXED"))
                design["pins"][tokens[1]] = (layer, int(tokens[at + 2]), int(tokens[at + 3]))
        elif section == "SPECIALNETS":
            for piece in wiring_pieces(tokens):
                layer, width, segments, placed = read_piece(piece, True, vias)
                for start, end in segments:
                    design["supply"][layer].append(wire_rect(start, end, width))
                for name, (x, y) in placed:
                    for via_layer, (x1, y1, x2, y2) in vias[name]:
                        design["supply"][via_layer].append([x + x1, y + y1, x + x2, y + y2])
        elif section == "NETS" and want_nets:
            net = len(design["nets"])
            design["nets"].append(tokens[1])
            for piece in wiring_pieces(tokens):
                layer, _, segments, _ = read_piece(piece, False, vias)
                for (x1, y1), (x2, y2) in segments:
                    design["segments"][layer].append((net, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    required = ["COMPONENTS", "SPECIALNETS"] + (["NETS"] if want_nets else [])
    for section in required:
        if section not in design["sections"]:
            raise ParseError("DEF has no %s section" % section)
    if design["die"] is None:
        raise ParseError("DEF has no DIEAREA")
    if not design["tracks"]:
        raise ParseError("DEF has no TRACKS")
    if not design["supply"]:
        raise ParseError("SPECIALNETS holds no routed supply shape")
    if want_nets and not design["segments"]:
        raise ParseError("NETS holds no routed wire")
    return design


# regions

def find_regions(design, macros, tile_name):
    """Strips, channels, tile row and the east region, from the placed tiles, SRAMs and rows."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    tiles = []
    srams = []
    for name, (master, origin, orient) in sorted(design["components"].items()):
        if master == tile_name:
            tiles.append((origin[0], name, origin, orient))
        elif master in macros:
            srams.append((name, master, origin, orient))
    if not tiles:
        raise ParseError("no component of %s in the DEF" % tile_name)
    if not srams:
        raise ParseError("no SRAM component in the DEF (macro LEFs given: %s)" % ", ".join(sorted(macros)))
    tiles.sort()
    width, height = macros[tile_name]["size"]
    row_low = min(origin[1] for _, _, origin, _ in tiles)
    row_high = max(origin[1] + height for _, _, origin, _ in tiles)
    if any(origin[1] != row_low for _, _, origin, _ in tiles):
        raise ParseError("the tiles do not stand in one row")
    east = min(origin[0] for _, _, origin, _ in srams)

    # strip edges from the rows that start west of the last tile's east edge
    tiles_east = max(origin[0] + width for _, _, origin, _ in tiles)
    row_ys = sorted({y for x, y in design["rows"] if x < tiles_east})
    if len(row_ys) < 2:
        raise ParseError("DEF has no ROW lines for the strips")
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    south_rows = [y for y in row_ys if y < row_low]
    north_rows = [y for y in row_ys if y >= row_high]
    if not south_rows or not north_rows:
        raise ParseError("no strip rows south or north of the tile row")
    south_top = max(south_rows) + row_height
    north_bottom = min(north_rows)

    regions = [
        ("north strip", [die_x0, north_bottom, east, die_y1]),
        ("north channel", [die_x0, row_high, east, north_bottom]),
        ("tile row", [die_x0, row_low, east, row_high]),
        ("south channel", [die_x0, south_top, east, row_low]),
        ("south strip", [die_x0, die_y0, east, south_top]),
        ("east region", [east, die_y0, die_x1, die_y1]),
    ]

    # where the west SRAM column starts above the tile row's south edge, the
    # south strip and channel pass under it into the lane
    west_column = [(origin[1], master) for _, master, origin, _ in srams if origin[0] == east]
    column_low, column_master = min(west_column)
    if column_low > row_low:
        regions.insert(-1, ("south passage", [east, die_y0, east + macros[column_master]["size"][0], column_low]))
    for name, (x0, y0, x1, y1) in regions:
        if x1 <= x0 or y1 <= y0:
            raise ParseError("region %s is empty: %s" % (name, (x0, y0, x1, y1)))
    return regions, [(name, origin, orient) for _, name, origin, orient in tiles], srams


def placed_shapes(macro, origin, orient, layer, kind):
    """A placed macro's rectangles on one layer: its "signal" pins, "supply" pins or "all" with OBS."""
    shapes = [rect for shape_layer, rect in macro["obs"] if shape_layer == layer] if kind == "all" else []
    for pin, pin_shapes in macro["pins"].items():
        supply = macro["use"].get(pin) in ("POWER", "GROUND")
        if kind == "all" or supply == (kind == "supply"):
            shapes += [rect for shape_layer, rect in pin_shapes if shape_layer == layer]
    return [transform(rect, origin, orient, macro["size"]) for rect in shapes]


# tracks

def layer_rule(layers, name):
    layer = layers[name]
    return {"vertical": layer["direction"] == "VERTICAL",
            "width": round(layer["width"] * 1000),
            "spacing": [(0, round(layer["spacing"] * 1000))] +
                       [(round(width * 1000), round(space * 1000)) for width, space in layer["table"]]}


def spacing_for(rule, width):
    return max(space for min_width, space in rule["spacing"] if width >= min_width)


def taken_tracks(tracks, rects, rule):
    """Tracks on which a wire of the layer's width would break the spacing to one of the rectangles."""
    taken = set()
    for x1, y1, x2, y2 in rects:
        low, high = (x1, x2) if rule["vertical"] else (y1, y2)
        reach = spacing_for(rule, min(x2 - x1, y2 - y1)) + rule["width"] / 2
        first = bisect.bisect_right(tracks, low - reach)
        last = bisect.bisect_left(tracks, high + reach)
        taken.update(tracks[first:last])
    return taken


def region_budget(box, layer, rule, design, macro_rects):
    """Tracks on the cut line through the middle of a region, those that macros and supply
    shapes take there, and the nets that cross it."""
    x0, y0, x1, y1 = box
    vertical = rule["vertical"]
    low, high = (x0, x1) if vertical else (y0, y1)
    tracks = sorted(t for t in design["tracks"].get((layer, "X" if vertical else "Y"), ()) if low <= t < high)
    if not tracks:
        raise ParseError("no %s tracks across %s" % (layer, box))

    cut = (y0 + y1) // 2 if vertical else (x0 + x1) // 2
    on_cut = lambda rects: [r for r in rects if (r[1] <= cut <= r[3] if vertical else r[0] <= cut <= r[2])]
    macro_taken = taken_tracks(tracks, on_cut(macro_rects), rule)
    supply_taken = taken_tracks(tracks, on_cut(design["supply"].get(layer, ())), rule) - macro_taken

    # A crossing is a routed wire of a net, on this layer and in its direction, whose
    # ends lie on either side of the cut line, inside the region. The demand counts each
    # net once per cut; the wires, which each hold a track, are counted beside it.
    nets = set()
    wires = 0
    for net, sx1, sy1, sx2, sy2 in design["segments"].get(layer, ()):
        if vertical:
            crossing = sx1 == sx2 and x0 <= sx1 < x1 and sy1 < cut < sy2
        else:
            crossing = sy1 == sy2 and y0 <= sy1 < y1 and sx1 < cut < sx2
        if crossing:
            nets.add(net)
            wires += 1
    return {"cut": cut, "tracks": len(tracks), "macros": len(macro_taken), "supply": len(supply_taken),
            "left": len(tracks) - len(macro_taken) - len(supply_taken), "nets": len(nets), "wires": wires}


def ratio_text(demand, left):
    if left == 0:
        return "inf" if demand else "0.00"
    return "%.2f" % (demand / left)


def ratio_value(demand, left):
    return float("inf") if left == 0 and demand else (demand / left if left else 0.0)


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


# tile pin edges

def edge_budget(design, layers, tile_macro, tiles):
    """Each tile's signal pins on its north and south edges against the top's free tracks there."""
    width, height = tile_macro["size"]
    rows = []
    for edge in ("north", "south"):
        pins_by_layer = defaultdict(dict)
        for pin, shapes in tile_macro["pins"].items():
            if tile_macro["use"].get(pin) in ("POWER", "GROUND"):
                continue
            for layer, (x1, y1, x2, y2) in shapes:
                if (y2 == height if edge == "north" else y1 == 0):
                    pins_by_layer[layer][pin] = (x1 + x2) // 2
        for layer in sorted(pins_by_layer):
            rule = layer_rule(layers, layer)
            if not rule["vertical"]:
                raise ParseError("tile pins on the horizontal layer %s are not handled" % layer)
            frees, on_track = [], []
            for name, origin, orient in tiles:
                if orient != "N":
                    raise ParseError("tile %s is placed %s; only N is handled" % (name, orient))
                line = origin[1] + (height if edge == "north" else 0)
                tracks = sorted(t for t in design["tracks"][(layer, "X")] if origin[0] <= t < origin[0] + width)
                blocking = [r for r in design["supply"].get(layer, ()) if r[1] <= line <= r[3]]
                blocking += [r for r in placed_shapes(tile_macro, origin, orient, layer, "supply")
                             if r[1] <= line <= r[3]]
                taken = taken_tracks(tracks, blocking, rule)
                frees.append((len(tracks), len(taken), len(tracks) - len(taken)))
                track_set = set(tracks)
                on_track.append(sum(1 for x in pins_by_layer[layer].values() if origin[0] + x in track_set))
            pins = len(pins_by_layer[layer])
            tracks, taken, free = zip(*frees)
            rows.append([edge, layer, pins, spread(tracks), spread(taken), spread(free), ratio_text(pins, min(free)),
                         " ".join(map(str, on_track))])
    return rows


def spread(values):
    return str(min(values)) if min(values) == max(values) else "%d-%d" % (min(values), max(values))


def pin_offsets(design, layers, tile_macro, tiles, layer):
    """Offsets of a tile's signal pins on a layer east of the top's tracks, modulo the pitch."""
    first = min(design["tracks"][(layer, "X")])
    pitch = round(layers[layer]["pitch"] * 1000)
    centres = [(x1 + x2) // 2 for pin, shapes in tile_macro["pins"].items()
               if tile_macro["use"].get(pin) not in ("POWER", "GROUND")
               for shape_layer, (x1, _, x2, _) in shapes if shape_layer == layer]
    return [(name, origin, sorted({(origin[0] + centre - first) % pitch for centre in centres}))
            for name, origin, _ in tiles]


# router markers

def read_markers(path):
    markers = []
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    kind = None
    for line in open(path):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        match = pattern.search(line)
        if match:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
            markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
    count = sum(1 for line in open(path) if line.startswith("violation type:"))
    if count != len(markers) or not markers:
        raise ParseError("%s: %d violations, %d with a box" % (path, count, len(markers)))
    return markers


def marker_tables(markers, regions, tiles, tile_macro, srams, macros, reach):
    layers = sorted({layer for _, layer, _, _ in markers}, key=lambda name: (len(name), name))
    counts = defaultdict(lambda: defaultdict(int))
    for _, layer, x, y in markers:
        for name, (x0, y0, x1, y1) in regions:
            if x0 <= x < x1 and y0 <= y < y1:
                counts[name][layer] += 1
                break
        else:
            counts["outside"][layer] += 1
    names = [name for name, _ in regions] + (["outside"] if "outside" in counts else [])
    rows = [[name] + [counts[name][layer] or "" for layer in layers] + [sum(counts[name].values())]
            for name in names]
    rows.append(["all"] + [sum(counts[name][layer] for name in names) for layer in layers] + [len(markers)])
    print_table(["region"] + layers + ["all"], rows)

    # at the tiles' pin edges, within the reach of the edge line and inside the tile's width
    width, height = tile_macro["size"]
    rows = []
    for name, origin, _ in tiles:
        row = [name]
        for edge_y in (origin[1] + height, origin[1]):
            near = [layer for _, layer, x, y in markers
                    if origin[0] <= x < origin[0] + width and abs(y - edge_y) <= reach]
            row += [len(near), " ".join("%s %d" % (layer, near.count(layer)) for layer in layers if layer in near)]
        rows.append(row)
    rows.append(["all", sum(row[1] for row in rows), "", sum(row[3] for row in rows), ""])
    print_table(["tile", "north edge", "by layer", "south edge", "by layer"], rows)

    # at the SRAMs' signal pins
    pin_rects = []
    for name, master, origin, orient in srams:
        for layer in {layer for shapes in macros[master]["pins"].values() for layer, _ in shapes}:
            pin_rects += placed_shapes(macros[master], origin, orient, layer, "signal")
    near = [layer for _, layer, x, y in markers
            if any(r[0] - reach <= x <= r[2] + reach and r[1] - reach <= y <= r[3] + reach for r in pin_rects)]
    print("markers within %.1f um of an SRAM signal pin: %d (%s)" % (
        reach / 1000, len(near), ", ".join("%s %d" % (layer, near.count(layer)) for layer in layers if layer in near)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", action="append", default=[], help="an SRAM macro's LEF, once a file")
    parser.add_argument("--markers", help="the router's marker report, counted by region")
    parser.add_argument("--marker-reach", type=float, default=1.0, help="um from a pin edge or SRAM pin")
    parser.add_argument("--fail-over", type=float, help="fail where a ratio of nets to tracks left exceeds this")
    args = parser.parse_args()

    try:
        layers, vias, macros = {}, {}, {}
        read_lef(args.tech_lef, layers, vias, macros)
        tiles_only = {}
        read_lef(args.tile_lef, layers, vias, tiles_only)
        if len(tiles_only) != 1:
            raise ParseError("%s holds %d macros, one expected" % (args.tile_lef, len(tiles_only)))
        tile_name = next(iter(tiles_only))
        for path in args.sram_lef:
            read_lef(path, layers, vias, macros)
        macros.update(tiles_only)
        design = read_def(args.def_path, vias)
        regions, tiles, srams = find_regions(design, macros, tile_name)

        signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
        signal_layers += [name for name in ("M8", "M9") if design["segments"].get(name)]
        for name in signal_layers:
            if name not in layers:
                raise ParseError("the technology LEF has no routing layer %s" % name)
        placed = [(macros[master], origin, orient) for _, master, origin, orient in srams]
        placed += [(macros[tile_name], origin, orient) for _, origin, orient in tiles]

        print("regions (um): " + "; ".join("%s %.3f-%.3f x %.3f-%.3f" % (name, box[0] / 1000, box[2] / 1000,
                                                                          box[1] / 1000, box[3] / 1000)
                                          for name, box in regions))
        print()
        rows = []
        worst = 0.0
        for name, box in regions:
            for layer in signal_layers:
                rule = layer_rule(layers, layer)
                macro_rects = [rect for macro, origin, orient in placed
                               for rect in placed_shapes(macro, origin, orient, layer, "all")]
                budget = region_budget(box, layer, rule, design, macro_rects)
                worst = max(worst, ratio_value(budget["nets"], budget["left"]))
                rows.append([name, layer, "V" if rule["vertical"] else "H", "%.3f" % (budget["cut"] / 1000),
                             budget["tracks"], budget["macros"] or "", budget["supply"] or "", budget["left"],
                             budget["nets"], budget["wires"], ratio_text(budget["nets"], budget["left"])])
        print_table(["region", "layer", "dir", "cut (um)", "tracks", "macros", "supply", "left", "nets", "wires",
                     "ratio"], rows)

        print_table(["tile edge", "layer", "pins", "tracks", "supply", "free", "ratio", "pins on a track, by tile"],
                    edge_budget(design, layers, macros[tile_name], tiles))

        print("M5 pin offsets from the top's M5 tracks (nm), by tile: " + ", ".join(
            "%s at x %.3f: %s" % (name, origin[0] / 1000, " ".join(map(str, offsets)))
            for name, origin, offsets in pin_offsets(design, layers, macros[tile_name], tiles, "M5")))
        print()

        if args.markers:
            marker_tables(read_markers(args.markers), regions, tiles, macros[tile_name], srams, macros,
                          round(args.marker_reach * 1000))
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print("track budget: FAIL, %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2

    if args.fail_over is not None and worst > args.fail_over:
        print("track budget: FAIL, a region's nets exceed %.2f of its tracks left (worst %.2f)"
              % (args.fail_over, worst))
        return 1
    print("track budget: worst ratio of crossing nets to tracks left %.2f" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
