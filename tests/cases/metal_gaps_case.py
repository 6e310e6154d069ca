#!/usr/bin/env python3
"""Writes the test layouts of scripts/metal_gaps.py.

  metal_gaps_case.py bad OUT.gds    one gap below each measured kind of limit
  metal_gaps_case.py good OUT.gds   the same shapes with each gap at its limit

The bad layout holds exactly the markers listed in EXPECTED (rule and gap in
nm); the good one holds the same figures moved to their limits, and pairs
that no short-edge rule covers (side to side at 18 nm on M2), and must pass.
Coordinates are in nm, on a grid of 0.25 nm as in the flow's GDS.
"""
import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M8": 80}

# (layer, rule, [rectangles as (x0, y0, x1, y1) nm] at the bad gap, the
# same at the limit, bad gap nm)
CASES = [
    # Corner to corner on M3: 18 nm across, 3 nm along, 18.2 nm apart;
    # good: 12 and 16 nm, 20 nm apart.
    ("M3", "S.6", [(0, 0, 18, 100), (36, 103, 54, 203)],
     [(0, 0, 18, 100), (30, 116, 48, 216)], 18.2),
    # Tip to tip on M2, both ends 18 nm: 25 nm (limit 31).
    ("M2", "S.4", [(0, 1000, 100, 1018), (125, 1000, 225, 1018)],
     [(0, 1000, 100, 1018), (131, 1000, 231, 1018)], 25.0),
    # Tip to side on M2: an 18 nm end 22 nm from a 150 nm edge (limit 25).
    ("M2", "S.2", [(0, 2000, 100, 2018), (122, 1950, 140, 2100)],
     [(0, 2000, 100, 2018), (125, 1950, 143, 2100)], 22.0),
    # Tip to tip along an M4 track: 30 nm (limit 40).
    ("M4", "S.2", [(0, 3000, 100, 3024), (130, 3000, 230, 3024)],
     [(0, 3000, 100, 3024), (140, 3000, 240, 3024)], 30.0),
    # Line ends on adjacent M4 tracks without a common run, 30 nm apart
    # along the track (limit 40).
    ("M4", "S.3", [(0, 4000, 100, 4024), (130, 4048, 230, 4072)],
     [(0, 4000, 100, 4024), (140, 4048, 240, 4072)], 30.0),
    # Two 60 nm M8 edges 40 nm apart (limit 46).
    ("M8", "S.3", [(0, 5000, 60, 5040), (0, 5080, 60, 5120)],
     [(0, 5000, 60, 5040), (0, 5086, 60, 5126)], 40.0),
]

# Always legal: long M2 sides 18 nm apart (S.1, not a short-edge rule).
PLAIN = [("M2", (0, 8000, 400, 8018)), ("M2", (0, 8036, 400, 8054))]

EXPECTED = [(f"{layer}.{rule}", gap) for layer, rule, _, _, gap in CASES]


def write(kind, path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_gaps_case")
    scale = 4  # dbu per nm
    for index, (layer, _, bad, good, _) in enumerate(CASES):
        shapes = top.shapes(layout.layer(LAYERS[layer], 0))
        for x0, y0, x1, y1 in (bad if kind == "bad" else good):
            # Each case 20 um away from the others in x, beyond any reach.
            offset = index * 20000
            shapes.insert(db.Box((x0 + offset) * scale, y0 * scale, (x1 + offset) * scale, y1 * scale))
    for layer, (x0, y0, x1, y1) in PLAIN:
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    layout.write(path)


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "expected":
        for rule, gap in EXPECTED:
            print(f"{rule} {gap:.1f}")
        return
    if len(sys.argv) != 3 or sys.argv[1] not in ("bad", "good"):
        sys.exit("usage: metal_gaps_case.py bad|good OUT.gds, or expected")
    write(sys.argv[1], sys.argv[2])


if __name__ == "__main__":
    main()
