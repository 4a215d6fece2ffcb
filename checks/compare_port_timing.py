"""Compare the port slacks that a level's Liberty view gives with those of its final layout.

    python3 checks/compare_port_timing.py --level xtc_tile --corner SS --margin 10 \
        --layout LAYOUT.tsv --view VIEW.tsv

Each table has one line a port: name, direction, clock, setup slack and hold slack (ps),
both timed with a delay of zero at every port against its own clock, and a note
(constant or exception) where the port has no arc of its own.
"""

import argparse
import math
import sys

KINDS = [
    ("input", 3, "setup at inputs"),
    ("input", 4, "hold at inputs"),
    ("output", 3, "clock to output, late"),
    ("output", 4, "clock to output, early"),
]


def read_table(path):
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5:
            ports[fields[0]] = fields + [""] * (6 - len(fields))
    return ports


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.inf
    return value if abs(value) < 1e20 else math.inf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--context", default="")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--view", required=True)
    options = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            failures += 1

    layout = read_table(options.layout)
    view = read_table(options.view)
    # Ports held by case analysis or under a path exception have no arc to
    # compare; the layout's session names them.
    skipped = {name: fields[5] for name, fields in layout.items() if fields[5]}

    missing = sorted(set(layout) - set(view))
    extra = sorted(set(view) - set(layout))
    result("ports", not missing and not extra and layout,
           "%d budgeted ports in the layout, %d in the view%s%s" % (
               len(layout), len(view),
               ", not in the view: " + " ".join(missing[:8]) if missing else "",
               ", not in the layout: " + " ".join(extra[:8]) if extra else ""))

    clocks = [name for name in sorted(set(layout) & set(view)) if layout[name][2] != view[name][2]]
    result("clocks", not clocks, "every port on the same clock in both" if not clocks else
           "other clock in the view: " + " ".join(clocks[:8]))

    for note, reason in (("constant", "held constant by case analysis"), ("exception", "under a path exception")):
        names = sorted(name for name, kind in skipped.items() if kind == note)
        if names:
            print("note: %d ports %s, not compared: %s" % (len(names), reason, " ".join(names)))

    for direction, column, label in KINDS:
        compared = 0
        beyond = []
        one_sided = []
        worst = None
        for name in sorted(set(layout) & set(view)):
            if layout[name][1] != direction or name in skipped:
                continue
            made = number(layout[name][column])
            modelled = number(view[name][column])
            if math.isinf(made) and math.isinf(modelled):
                continue
            if math.isinf(made) or math.isinf(modelled):
                one_sided.append("%s (layout %s, view %s)" % (name, layout[name][column], view[name][column]))
                continue
            compared += 1
            difference = modelled - made
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, name, modelled, made)
            if abs(difference) > options.margin:
                beyond.append(name)
        text = "%d ports compared" % compared
        if worst:
            text += ", worst difference %+.1f ps at %s (view %.1f, layout %.1f ps slack)" % worst
        if beyond:
            text += ", %d beyond %.0f ps: %s" % (len(beyond), options.margin, " ".join(beyond[:8]))
        if one_sided:
            text += ", %d timed on one side only: %s" % (len(one_sided), "; ".join(one_sided[:4]))
        result("%s at %s%s" % (label, options.corner, options.context and ", " + options.context), not beyond and not one_sided, text)

    print("VIEWS %s: %s Liberty at %s against the final layout%s, margin %.0f ps, %d failed" % (
        "FAIL" if failures else "PASS", options.level, options.corner,
        options.context and " (" + options.context + ")", options.margin, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
