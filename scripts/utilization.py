#!/usr/bin/env python3
import argparse
import sys

from layout_files import Design, LayoutError, read_lef_macros

TARGET_PCT = 52.0
# The outline was sized for the placed logic plus 15% of it for the clock tree and repair, about
# 1.3 points of the core, so the figure may move by that much between placement and the final layout.
TOLERANCE_PCT = 2.0
ROW_HEIGHT_UM = 3.78


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        design = Design(args.def_file)
    except LayoutError as error:
        print(f"utilization: FAIL {error}")
        return 1

    # AREAS
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for name, component in design.components.items():
        master = macros.get(component["master"])
        if master is None:
            print(f"utilization: FAIL no LEF for {component['master']} ({name})")
            return 1
        if component["status"] == "UNPLACED":
            print(f"utilization: FAIL {name} is not placed")
            return 1
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] in ("CORE", "CORE ANTENNACELL"):
            cell_area += area
            cells += 1

    x0, y0, x1, y1 = design.core_box(round(ROW_HEIGHT_UM * design.dbu))
    core_area = design.um(x1 - x0) * design.um(y1 - y0)
    if core_area <= macro_area or cells == 0:
        print(f"utilization: FAIL core {core_area:.0f} um2, macros {macro_area:.0f} um2, {cells} cells")
        return 1

    # FIGURES
    # The core is sized as (macros + logic) / 52%, and the logic share alone is printed beside it.
    utilization = 100.0 * (cell_area + macro_area) / core_area
    logic_share = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilization: {design.path}")
    print(f"utilization: core {design.um(x1 - x0):.1f} x {design.um(y1 - y0):.1f} um = {core_area / 1e6:.3f} mm2")
    print(f"utilization: macros {macro_area / 1e6:.3f} mm2, {cells} cells {cell_area / 1e6:.3f} mm2 "
          "(fill and decap left out)")
    print(f"utilization: cells over the core less macros {logic_share:.1f}%")
    print(f"figure utilization_pct {utilization:.2f}")
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        print(f"utilization: FAIL {utilization:.2f}% (cells and macros over the core), "
              f"target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.1f}")
        return 1
    print(f"utilization: PASS {utilization:.2f}% (cells and macros over the core), "
          f"target {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
