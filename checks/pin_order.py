#!/usr/bin/env python3
"""Bit order of the sample and result buses along the die's edges and the tiles' north edges."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from track_budget import ParseError, read_def, read_lef  # noqa: E402

TAPS = 3
PHASES = 8
SUBCARRIERS = 4
SAMPLE_BITS = 16
PHASE_BITS = SUBCARRIERS * SAMPLE_BITS


def word_bit(phase, subcarrier, bit):
    """Bit of in_data or out_data: subcarrier s of phase p is word 8s + p."""
    return SAMPLE_BITS * (PHASES * subcarrier + phase) + bit


def phase_bit(phase, subcarrier, bit):
    return PHASE_BITS * phase + SAMPLE_BITS * subcarrier + bit


def bits():
    return [(phase, subcarrier, bit) for phase in range(PHASES) for subcarrier in range(SUBCARRIERS)
            for bit in range(SAMPLE_BITS)]


def bus(pins, name):
    found = {}
    for pin, place in pins.items():
        match = re.fullmatch(r"%s\[(\d+)\]" % name, pin)
        if match:
            found[int(match.group(1))] = place
    if not found:
        raise ParseError("no pins of %s" % name)
    return found


def inversions(values):
    """Pairs out of ascending order, by merge sort, with the number of pairs compared."""
    def sort(items):
        if len(items) < 2:
            return items, 0
        middle = len(items) // 2
        left, left_count = sort(items[:middle])
        right, right_count = sort(items[middle:])
        merged, count, i, j = [], left_count + right_count, 0, 0
        while i < len(left) and j < len(right):
            if right[j] < left[i]:
                merged.append(right[j])
                count += len(left) - i
                j += 1
            else:
                merged.append(left[i])
                i += 1
        return merged + left[i:] + right[j:], count
    return sort(list(values))[1], len(values) * (len(values) - 1) // 2


def crossings(routes, sign):
    """Pairs of L-shaped routes (edge y, tile x) that cross: sign -1 where a route runs from a
    west pin east and then down to the tile, +1 where it rises from the tile and runs east."""
    count = 0
    pairs = 0
    for index, (y1, x1) in enumerate(routes):
        for y2, x2 in routes[index + 1:]:
            if y1 != y2 and x1 != x2:
                pairs += 1
                if (y1 - y2) * (x1 - x2) * sign > 0:
                    count += 1
    return count, pairs


def share(counted):
    count, pairs = counted
    return "%d of %d pairs (%.0f%%)" % (count, pairs, 100.0 * count / pairs if pairs else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    args = parser.parse_args()

    try:
        layers, vias, macros = {}, {}, {}
        read_lef(args.tile_lef, layers, vias, macros)
        tile_name, tile = next(iter(macros.items()))
        height = tile["size"][1]
        north = {}
        for pin, shapes in tile["pins"].items():
            for _, (x1, _, x2, y2) in shapes:
                if y2 == height:
                    north[pin] = ((x1 + x2) // 2, 0)
        x_data, y_data = bus(north, "x_data"), bus(north, "y_data")
        design = read_def(args.def_path, vias, want_nets=False)
        tiles = sorted((origin[0], name) for name, (master, origin, _) in design["components"].items()
                       if master == tile_name)
        in_data = {bit: place[2] for bit, place in bus(design["pins"], "in_data").items()}
        out_data = {bit: place[2] for bit, place in bus(design["pins"], "out_data").items()}
    except (ParseError, OSError, ValueError, KeyError, StopIteration) as error:
        print("pin order: FAIL, %s: %s" % (type(error).__name__, error), file=sys.stderr)
        return 2

    # along each edge: x or y against bit order, 0% for ascending, 100% for descending
    for name, positions in (("x_data, tile north edge, x", {b: p[0] for b, p in x_data.items()}),
                            ("y_data, tile north edge, x", {b: p[0] for b, p in y_data.items()}),
                            ("in_data, west edge, y", in_data),
                            ("out_data, east edge, y", out_data)):
        print("%s: %s out of bit order" % (name, share(inversions([positions[b] for b in sorted(positions)]))))

    # routes of every tile's samples from the west pins and results to the east pins, as
    # placed, and with the pins in phase-major order (the west pins' phases rising to the
    # north, the east pins' falling, the tile's slices with the oldest phase at the west)
    placed = (in_data, out_data, lambda tile_x, pin: tile_x + x_data[pin][0],
              lambda tile_x, pin: tile_x + y_data[pin][0])
    phase_major = ({word_bit(phase, subcarrier, bit): phase_bit(phase, subcarrier, bit)
                    for phase, subcarrier, bit in bits()},
                   {word_bit(phase, subcarrier, bit): -phase_bit(phase, subcarrier, bit)
                    for phase, subcarrier, bit in bits()},
                   lambda tile_x, pin: tile_x + PHASE_BITS * (TAPS - 1 - pin // PHASE_BITS) + pin % PHASE_BITS,
                   lambda tile_x, pin: tile_x + pin)
    for title, (west, east, sample_x, result_x) in (("as placed", placed), ("phase-major", phase_major)):
        all_samples, all_results = [], []
        for index, (tile_x, name) in enumerate(tiles):
            samples = []
            for tap in range(TAPS):
                phase = (index - tap) % PHASES
                for subcarrier in range(SUBCARRIERS):
                    for bit in range(SAMPLE_BITS):
                        pin = PHASE_BITS * tap + SAMPLE_BITS * subcarrier + bit
                        samples.append((west[word_bit(phase, subcarrier, bit)], sample_x(tile_x, pin)))
            results = [(east[word_bit(index, subcarrier, bit)], result_x(tile_x, SAMPLE_BITS * subcarrier + bit))
                       for subcarrier in range(SUBCARRIERS) for bit in range(SAMPLE_BITS)]
            print("%s, %s: samples cross in %s, results in %s" % (
                title, name, share(crossings(samples, -1)), share(crossings(results, 1))))
            all_samples += samples
            all_results += results
        print("%s, all tiles: samples cross in %s, results in %s" % (
            title, share(crossings(all_samples, -1)), share(crossings(all_results, 1))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
