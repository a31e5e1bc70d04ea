#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py  TopMetal2 space beside wide lines in a GDS
# ============================================================================
import argparse
import math
import os
import sys

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------
# TopMetal2 drawing in the kit's layer map, and the kit's TM2.bR values in um
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message, status):
    print("tm2_spacing: " + message)
    print("TM2 SPACING FAIL")
    sys.exit(status)


try:
    import klayout.db as db
except ImportError as error:
    fail(str(error), 2)


# ----------------------------------------------------------------------------
# Runs along wide edges
# ----------------------------------------------------------------------------
# Each edge pair holds the piece of a wide edge that faces a neighbour closer
# than the space. Pieces on one line that touch form one run, so that a
# neighbour with a jog in it counts over its whole length.
def runs_along_wide_edges(pairs):
    lines = {}
    for pair in pairs.each():
        edge = pair.first
        dx, dy = edge.dx(), edge.dy()
        step = math.gcd(abs(dx), abs(dy))
        ux, uy = dx // step, dy // step
        key = (ux, uy, ux * edge.p1.y - uy * edge.p1.x)
        start, end = sorted((ux * edge.p1.x + uy * edge.p1.y, ux * edge.p2.x + uy * edge.p2.y))
        lines.setdefault(key, []).append((start, end, pair))

    runs = []
    for (ux, uy, _), pieces in lines.items():
        scale = math.hypot(ux, uy)
        pieces.sort(key=lambda piece: piece[0])
        current = None
        for start, end, pair in pieces:
            if current and start <= current["end"]:
                current["end"] = max(current["end"], end)
                current["pairs"].append(pair)
                continue
            current = {"start": start, "end": end, "scale": scale, "pairs": [pair]}
            runs.append(current)

    for run in runs:
        run["length"] = (run["end"] - run["start"]) / run["scale"]
        run["space"] = min(pair.distance() for pair in run["pairs"])
        box = db.Box()
        for pair in run["pairs"]:
            box += pair.bbox()
        run["box"] = box
    return runs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="TopMetal2 TM2.bR spacing check")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, needed when the file has several")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(arguments.gds + " not found", 2)
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail("no cell %s in %s" % (arguments.top, arguments.gds), 2)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail("%d top cells in %s, name one with --top" % (len(tops), arguments.gds), 2)
        top = tops[0]
    print("tm2_spacing: %s, top cell %s" % (arguments.gds, top.name))

    # flat and merged TopMetal2
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    shapes = metal.count()
    metal.merge()
    dbu = layout.dbu

    # Opening by half the width keeps exactly the parts wider than it, because
    # a line of the width itself shrinks to nothing.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print("TopMetal2 %d/%d: %d shapes, %d merged, %d parts wider than %.3f um"
          % (*TOPMETAL2, shapes, metal.count(), wide.count(), WIDE_UM))
    if shapes == 0:
        fail("no TopMetal2 in %s, the power grid must have it" % top.name, 1)

    # Pairs closer than the space, measured across their common projection.
    # Shielding is off, because the wide part's own copy in the metal shields
    # every neighbour. A shape hidden behind another within the space would
    # already break the kit's minimum width and space.
    pairs = wide.separation_check(metal, round(SPACE_UM / dbu), False, db.Metrics.Projection,
                                  None, None, None, False)
    places = {}
    for run in runs_along_wide_edges(pairs):
        if run["length"] * dbu <= RUN_UM:
            continue
        key = (run["box"].left, run["box"].bottom, run["box"].right, run["box"].top)
        if key not in places or run["length"] > places[key]["length"]:
            places[key] = run

    print("rule TM2.bR: %.3f um beside a part wider than %.3f um over a run longer than %.3f um"
          % (SPACE_UM, WIDE_UM, RUN_UM))
    for key in sorted(places):
        run = places[key]
        box = run["box"].to_dtype(dbu)
        print("violation at x %.3f to %.3f, y %.3f to %.3f um: space %.3f um over %.3f um"
              % (box.left, box.right, box.bottom, box.top, run["space"] * dbu, run["length"] * dbu))
    print("violations: %d" % len(places))
    if places:
        print("TM2 SPACING FAIL")
        return 1
    print("TM2 SPACING PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error), 2)
