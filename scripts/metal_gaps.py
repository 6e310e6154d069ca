#!/usr/bin/env python3
"""Short-edge gaps on the metal layers of a GDS, over the whole die.

Measures, between two polygons of one metal layer, the spacing rules of
the ASAP7 design rule manual that depend on short edges (line ends) and on
corners, which sign-off's deck does not judge everywhere:

  M1-M3 (M1-M3 Design Rules, M1.S.2 to M1.S.6, which apply to M2 and M3):
    facing edges with a common run, by the lengths of the two whole edges:
      S.2  one <= 36 nm, the other > 36 nm          25 nm
      S.3  both >= 24 nm and <= 36 nm               27 nm
      S.4  both < 24 nm                             31 nm
      S.5  one >= 24 nm and <= 36 nm, other < 24    31 nm
    S.6  corner to corner (no common run)           20 nm, Euclidean
  M4-M7 (M4-M5 and M6-M7 Design Rules, S.2 and S.3; M5 and M7 with the
  directions turned, since they route vertically):
    S.2  edges across the routing direction, facing along it   40 nm
    S.3  line ends on adjacent tracks (across gap below one track pitch)
         without a common run, along the routing direction      40 nm
  M8-M9 (M8-M9 Design Rules, S.2 and S.3): facing edges with a common run,
    S.2  one edge < 80 nm, the other >= 80 nm       43 nm
    S.3  both edges < 80 nm                         46 nm

Not measured here: side-to-side spacing (S.1) and the width- and
length-dependent rules (M4.S.4, M4.S.5, M8.S.4 to M8.S.8), which sign-off's
deck judges. Pairs are taken between different merged polygons of a layer
(isolated_check), shielded, with the whole edges, so that an edge's length
is the polygon's and not the part in reach.

A stock block of the same platform, built by the same flow (--stock), is
measured first. A rule that it breaks too is shown with its count and not
judged, as sign-off does with its deck: on the flow's gcd these are M1's
S.2, S.4 and S.6 (the library cells' own M1 and the router's M1 via pads
beside them) and M3.S.2 (34 nm ends of the power grid's via pads 21 nm from
a signal wire, where the technology LEF takes an edge under 25 nm as a line
end).

  metal_gaps.py --name NAME --stock STOCK.gds [--threads N] [--report FILE] GDS [GDS ...]

Prints one line a rule with its count and the smallest gap, the first
markers of each judged rule with their place in um, and 'NAME: PASS' or
'NAME: FAIL ...'. Exits 1 on any marker of a judged rule, and 2 when a file
cannot be read or holds no metal: a check that cannot run does not pass.
"""
import argparse
import math
import sys

import klayout.db as db

# GDS layer numbers of the metals (datatype 0), routing direction, pitch
# in nm (the technology LEF's).
METALS = {
    "M1": (19, "V", 36), "M2": (20, "H", 36), "M3": (30, "V", 36),
    "M4": (40, "H", 48), "M5": (50, "V", 48), "M6": (60, "H", 64),
    "M7": (70, "V", 64), "M8": (80, "H", 80), "M9": (90, "V", 80),
}
LOW = ("M1", "M2", "M3")
MID = ("M4", "M5", "M6", "M7")
HIGH = ("M8", "M9")
SHOWN = 20


def low_limit(l1, l2):
    """M1-M3 facing rule for whole-edge lengths l1, l2 (nm): (rule, limit)
    or None where no short-edge rule applies (both > 36 nm: S.1)."""
    short1, short2 = l1 <= 36, l2 <= 36
    if not short1 and not short2:
        return None
    if short1 != short2:
        return "S.2", 25
    mid1, mid2 = l1 >= 24, l2 >= 24
    if mid1 and mid2:
        return "S.3", 27
    if not mid1 and not mid2:
        return "S.4", 31
    return "S.5", 31


def high_limit(l1, l2):
    short1, short2 = l1 < 80, l2 < 80
    if short1 and short2:
        return "S.3", 46
    if short1 or short2:
        return "S.2", 43
    return None


def interval_gap(a0, a1, b0, b1):
    """Gap between closed intervals (negative: overlap length)."""
    return max(a0, b0) - min(a1, b1)


def classify(layer, e1, e2, dbu_nm):
    """(rule, limit nm, gap nm, box) of an edge pair, or None if no rule of
    this check applies. Edges are axis-parallel after the layer's merge;
    a non-Manhattan pair fails the run."""
    horizontal1, horizontal2 = e1.dy() == 0, e2.dy() == 0
    vertical1, vertical2 = e1.dx() == 0, e2.dx() == 0
    if not ((horizontal1 or vertical1) and (horizontal2 or vertical2)):
        raise ValueError(f"{layer}: edge not axis-parallel: {e1} / {e2}")
    if horizontal1 != horizontal2:
        return None
    if horizontal1:
        a0, a1 = sorted((e1.p1.x, e1.p2.x))
        b0, b1 = sorted((e2.p1.x, e2.p2.x))
        along = interval_gap(a0, a1, b0, b1)
        across = abs(e1.p1.y - e2.p1.y)
        box = db.Box(min(a1, b1) if along > 0 else max(a0, b0), min(e1.p1.y, e2.p1.y),
                     max(a0, b0) if along > 0 else min(a1, b1), max(e1.p1.y, e2.p1.y))
    else:
        a0, a1 = sorted((e1.p1.y, e1.p2.y))
        b0, b1 = sorted((e2.p1.y, e2.p2.y))
        along = interval_gap(a0, a1, b0, b1)
        across = abs(e1.p1.x - e2.p1.x)
        box = db.Box(min(e1.p1.x, e2.p1.x), min(a1, b1) if along > 0 else max(a0, b0),
                     max(e1.p1.x, e2.p1.x), max(a0, b0) if along > 0 else min(a1, b1))
    l1, l2 = e1.length() * dbu_nm, e2.length() * dbu_nm
    # 'along' is the gap along the edges (> 0: no common run), 'across' the
    # distance between the edges' lines.
    run = along < 0
    along_nm, across_nm = along * dbu_nm, across * dbu_nm
    if layer in LOW:
        if run:
            rule = low_limit(l1, l2)
            if rule is None:
                return None
            return rule[0], rule[1], across_nm, box
        if along_nm == 0 and across_nm == 0:
            return None
        return "S.6", 20, math.hypot(max(along_nm, 0), across_nm), box
    if layer in MID:
        direction, pitch = METALS[layer][1], METALS[layer][2]
        # Edges across the routing direction: vertical edges on a
        # horizontal layer.
        tips = (direction == "H") == (not horizontal1)
        if run and tips:
            return "S.2", 40, across_nm, box
        if not run:
            # The along-track and across-track gaps of the two shapes.
            if tips:
                along_track, across_track = across_nm, max(along_nm, 0)
            else:
                along_track, across_track = max(along_nm, 0), across_nm
            if across_track > 0 and across_track < pitch and along_track > 0:
                return "S.3", 40, along_track, box
        return None
    if layer in HIGH:
        if not run:
            return None
        rule = high_limit(l1, l2)
        if rule is None:
            return None
        return rule[0], rule[1], across_nm, box
    return None


def search_distance(layer):
    """The reach of the edge-pair search (nm) and its metric."""
    if layer in LOW:
        return 31, db.Metrics.Euclidian
    if layer in MID:
        return max(40, METALS[layer][2]), db.Metrics.Square
    return 46, db.Metrics.Euclidian


def check_file(path, threads, out):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 - any reader error stops the check
        print(f"cannot read {path}: {error}", file=out)
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{path}: {len(tops)} top cells, expected one", file=out)
        return None
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    store = db.DeepShapeStore()
    store.threads = threads
    markers = {}
    metal_shapes = 0
    for layer, (number, _, _) in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        count = region.count()
        metal_shapes += count
        if count == 0:
            continue
        reach, metric = search_distance(layer)
        pairs = region.isolated_check(int(round(reach / dbu_nm)), True, metric, None, None, None, True)
        pairs.flatten()
        seen = set()
        for pair in pairs.each():
            found = classify(layer, pair.first, pair.second, dbu_nm)
            if found is None:
                continue
            rule, limit, gap, box = found
            if gap >= limit - 1e-6:
                continue
            key = (rule, box.left, box.bottom, box.right, box.top)
            if key in seen:
                continue
            seen.add(key)
            markers.setdefault(f"{layer}.{rule}", []).append((gap, limit, box))
    if metal_shapes == 0:
        print(f"{path}: no metal shapes on layers 19 to 90", file=out)
        return None
    return top.name, layout.dbu, metal_shapes, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--stock", required=True, help="GDS of a stock block of the platform")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    out = sys.stdout
    report = open(args.report, "w") if args.report else None
    total = 0
    broken = False
    stock = check_file(args.stock, args.threads, out)
    if stock is None:
        print(f"{args.name}: FAIL the stock block could not be checked")
        sys.exit(2)
    unjudged = set(stock[3])
    print(f"{args.name}: stock block {args.stock} (top cell {stock[0]}): {stock[2]} metal shapes; rules it breaks,"
          f" not judged: " + (", ".join(f"{rule} ({len(stock[3][rule])})" for rule in sorted(unjudged)) or "none"),
          file=out)
    for path in args.gds:
        result = check_file(path, args.threads, out)
        if result is None:
            broken = True
            continue
        top, dbu, shapes, markers = result
        print(f"{args.name}: {path} (top cell {top}): {shapes} metal shapes", file=out)
        judged = 0
        for rule in sorted(markers):
            found = sorted(markers[rule], key=lambda item: item[0])
            verdict = "not judged (stock block breaks it)" if rule in unjudged else "judged"
            print(f"{args.name}: {top} {rule}: {len(found)} markers, smallest gap {found[0][0]:.1f} nm"
                  f" (limit {found[0][1]} nm), {verdict}", file=out)
            if rule in unjudged:
                if report:
                    for gap, limit, box in found:
                        print(f"{top} {rule} {gap:.1f} {limit} {box.left * dbu:.4f} {box.bottom * dbu:.4f}"
                              f" {box.right * dbu:.4f} {box.top * dbu:.4f} not-judged", file=report)
                continue
            total += len(found)
            judged += len(found)
            for gap, limit, box in found[:SHOWN]:
                centre = box.center()
                print(f"  {rule} gap {gap:.1f} nm < {limit} nm at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um",
                      file=out)
            if report:
                for gap, limit, box in found:
                    print(f"{top} {rule} {gap:.1f} {limit} {box.left * dbu:.4f} {box.bottom * dbu:.4f}"
                          f" {box.right * dbu:.4f} {box.top * dbu:.4f}", file=report)
        if not judged:
            print(f"{args.name}: {top}: no short-edge gap below its limit in a judged rule", file=out)
    if report:
        report.close()
    if broken:
        print(f"{args.name}: FAIL a layout could not be checked")
        sys.exit(2)
    if total:
        print(f"{args.name}: FAIL {total} short-edge gaps below their limits in judged rules")
        sys.exit(1)
    print(f"{args.name}: PASS no short-edge gap below its limit in a judged rule in {len(args.gds)} layouts")


if __name__ == "__main__":
    main()
