#!/usr/bin/env python3
# ============================================================================
# tm2_cases.py  TopMetal2 spacing cases for tm2_spacing.py
# ============================================================================
import argparse
import os

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL1 = (126, 0)
METAL1 = (8, 0)


def line(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def write(layout, folder, name):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.gds2_libname = "TM2CASES"
    path = os.path.join(folder, name + ".gds")
    layout.write(path, options)
    print("tm2_cases: " + path)


def new_case(name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    return layout, top, layout.layer(*TOPMETAL2)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing cases")
    parser.add_argument("--out", required=True)
    folder = parser.parse_args().out
    os.makedirs(folder, exist_ok=True)

    # passes
    layout, top, tm2 = new_case("tm2_pass")
    line(top, tm2, 0, 0, 200, 10)
    line(top, tm2, 0, 45, 200, 55)
    line(top, tm2, 300, 0, 340, 10)
    line(top, tm2, 300, 13, 340, 23)
    line(top, tm2, 400, 0, 500, 10)
    line(top, tm2, 460, 13, 560, 23)
    line(top, tm2, 0, 100, 200, 110)
    line(top, tm2, 0, 115, 200, 125)
    line(top, tm2, 300, 100, 500, 105)
    line(top, tm2, 300, 108, 500, 113)
    line(top, tm2, 0, 200, 200, 210)
    for start in (0, 43, 86, 129):
        line(top, tm2, start, 214, start + 40, 216)
    write(layout, folder, "tm2_pass")

    # 10 um lines 3 um apart over 100 um, one of them in a placed cell
    layout, top, tm2 = new_case("tm2_fail_run")
    child = layout.create_cell("tm2_strap")
    line(child, tm2, 0, 0, 100, 10)
    line(top, tm2, 0, 0, 100, 10)
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(0, 13))))
    write(layout, folder, "tm2_fail_run")

    # 6 um line beside a 2 um line, 4 um apart over 60 um
    layout, top, tm2 = new_case("tm2_fail_narrow")
    line(top, tm2, 0, 0, 60, 6)
    line(top, tm2, 0, 10, 60, 12)
    write(layout, folder, "tm2_fail_narrow")

    # 2 um line that steps from 4.0 to 4.5 um off a 10 um line after 30 um
    layout, top, tm2 = new_case("tm2_fail_jog")
    line(top, tm2, 0, 0, 100, 10)
    line(top, tm2, 20, 14, 50, 16)
    line(top, tm2, 50, 14.5, 80, 16.5)
    write(layout, folder, "tm2_fail_jog")

    # notch of 3 um over 80 um inside one merged line
    layout, top, tm2 = new_case("tm2_fail_notch")
    line(top, tm2, 0, 0, 100, 10)
    line(top, tm2, 0, 13, 100, 23)
    line(top, tm2, 80, 0, 100, 23)
    write(layout, folder, "tm2_fail_notch")

    # supply lines, none on TopMetal2
    layout, top, tm2 = new_case("tm2_missing")
    line(top, layout.layer(*METAL1), 0, 0, 200, 0.44)
    line(top, layout.layer(*TOPMETAL1), 0, 0, 6, 200)
    write(layout, folder, "tm2_missing")


if __name__ == "__main__":
    main()
