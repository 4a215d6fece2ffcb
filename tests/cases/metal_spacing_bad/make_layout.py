"""Writes metal_spacing_bad.gds, a small layout in which each rule of the
metal spacing check is broken once, beside pairs that keep the rules.

    $PYTHON_EXE tests/cases/metal_spacing_bad/make_layout.py OUT.gds
"""

import sys

import klayout.db as db

# ASAP7's stream layers (layer, datatype)
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
          "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("metal_spacing_bad")


def box(metal, x1, y1, x2, y2):
    """A rectangle in nm."""
    index = layout.layer(*LAYERS[metal])
    scale = 1.0 / (layout.dbu * 1000.0)
    top.shapes(index).insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))


# M1 and M2: wires at the minimum pitch, which keep the rules
for metal, x in (("M1", 0), ("M2", 2000)):
    box(metal, x, 0, x + 18, 1000)
    box(metal, x + 36, 0, x + 54, 1000)

# M3.S.1: two long sides 15 nm apart
box("M3", 0, 2000, 18, 3000)
box("M3", 33, 2000, 51, 3000)

# M3.S.2: a wire's end 20 nm from the side of another, as at a jog
box("M3", 200, 2000, 218, 2500)
box("M3", 150, 2520, 400, 2538)

# M3.S.3: two ends 30 nm wide, 25 nm apart
box("M3", 600, 2000, 630, 2500)
box("M3", 600, 2525, 630, 3000)

# M3.S.4: two ends 18 nm wide, 28 nm apart
box("M3", 800, 2000, 818, 2500)
box("M3", 800, 2528, 818, 3000)

# M3.S.5: ends of 18 and 30 nm, 28 nm apart
box("M3", 1000, 2000, 1018, 2500)
box("M3", 1000, 2528, 1030, 3000)

# M3: ends 18 nm wide, 32 nm apart, and sides 18 nm apart, which keep the rules
box("M3", 1200, 2000, 1218, 2500)
box("M3", 1200, 2532, 1218, 3000)
box("M3", 1236, 2000, 1254, 3000)

# M4.S.1 and M4.S.2: sides 20 nm apart, ends 35 nm apart
box("M4", 0, 4000, 1000, 4024)
box("M4", 0, 4044, 1000, 4068)
box("M4", 0, 4200, 500, 4224)
box("M4", 535, 4200, 1000, 4224)

# M5.S.2: ends 30 nm apart, as against a strap's end at a block's edge
box("M5", 0, 5000, 24, 5500)
box("M5", 0, 5530, 24, 6000)
box("M5", 200, 5000, 224, 5500)
box("M5", 200, 5540, 224, 6000)

# M6 and M7: sides 28 nm apart
box("M6", 0, 7000, 1000, 7032)
box("M6", 0, 7060, 1000, 7092)
box("M7", 2000, 7000, 2032, 8000)
box("M7", 2060, 7000, 2092, 8000)

layout.write(sys.argv[1])
