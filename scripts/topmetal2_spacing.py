#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WIDE_UM = 5.0           # a line wider than this
RUN_UM = 50.0           # over a parallel run longer than this
SPACE_UM = 5.0          # needs at least this space
TOPMETAL2_GDS = [(134, 0), (134, 22)]    # drawing and fill


# DEF
def covered_run(low, high, gap_low, gap_high, axis, rectangles, skip):
    """Longest stretch of [low, high] along the run where the gap between two lines is not filled by metal."""
    covers = []
    for index, rect in enumerate(rectangles):
        if index in skip:
            continue
        x0, y0, x1, y1 = rect[1:5]
        run0, run1, cross0, cross1 = (x0, x1, y0, y1) if axis == "x" else (y0, y1, x0, x1)
        if cross0 <= gap_low and cross1 >= gap_high and run1 > low and run0 < high:
            covers.append((max(run0, low), min(run1, high)))
    longest = 0
    position = low
    for start, end in sorted(covers):
        if start > position:
            longest = max(longest, start - position)
        position = max(position, end)
    return max(longest, high - position)


def check_def(def_file, tech_lef):
    sys.path.insert(0, str(Path(__file__).parent))
    from layout_files import Design, read_text

    tech = read_text(tech_lef)
    layer = re.search(r"^LAYER\s+TopMetal2\b(.*?)^END\s+TopMetal2", tech, re.S | re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", layer.group(1), re.M) if layer else None
    if not width:
        raise RuntimeError(f"no TopMetal2 width in {tech_lef}")
    design = Design(def_file)
    dbu = design.dbu
    rectangles = design.wires("TopMetal2", round(float(width.group(1)) * dbu))
    if not rectangles:
        raise RuntimeError(f"no TopMetal2 wires in {def_file}")
    wide = WIDE_UM * dbu
    faults = []
    pairs = 0
    for i, a in enumerate(rectangles):
        if a[5] <= wide:
            continue
        for j, b in enumerate(rectangles):
            if j == i or (b[5] > wide and j < i):
                continue
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_x <= 0 and gap_y <= 0:
                continue
            if gap_y > 0:
                space, axis = gap_y, "x"
                low, high = max(a[1], b[1]), min(a[3], b[3])
                gap_low, gap_high = min(a[4], b[4]), max(a[2], b[2])
            else:
                space, axis = gap_x, "y"
                low, high = max(a[2], b[2]), min(a[4], b[4])
                gap_low, gap_high = min(a[3], b[3]), max(a[1], b[1])
            if space >= SPACE_UM * dbu or high - low <= RUN_UM * dbu:
                continue
            pairs += 1
            run = covered_run(low, high, gap_low, gap_high, axis, rectangles, {i, j})
            if run > RUN_UM * dbu:
                faults.append(f"{a[0]} ({a[5] / dbu:.2f} um wide) and {b[0]} ({b[5] / dbu:.2f} um wide) "
                              f"{space / dbu:.2f} um apart over {run / dbu:.1f} um near "
                              f"({low / dbu:.1f}, {gap_low / dbu:.1f})" if axis == "x" else
                              f"{a[0]} ({a[5] / dbu:.2f} um wide) and {b[0]} ({b[5] / dbu:.2f} um wide) "
                              f"{space / dbu:.2f} um apart over {run / dbu:.1f} um near "
                              f"({gap_low / dbu:.1f}, {low / dbu:.1f})")
    wide_count = sum(1 for rect in rectangles if rect[5] > wide)
    print(f"topmetal2_spacing: {def_file}: {len(rectangles)} TopMetal2 wires of the net sections, "
          f"{wide_count} wider than {WIDE_UM} um, {pairs} close pairs looked at")
    return faults


# GDS
def check_gds(gds_file, top):
    import klayout.db as db

    if not Path(gds_file).is_file():
        raise RuntimeError(f"missing file {gds_file}")
    layout = db.Layout()
    layout.read(gds_file)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise RuntimeError(f"no top cell {top} in {gds_file}")
    metal = db.Region()
    for number, datatype in TOPMETAL2_GDS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal += db.Region(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise RuntimeError(f"no TopMetal2 shapes in {gds_file}")
    to_dbu = 1.0 / layout.dbu
    half = round(WIDE_UM / 2 * to_dbu)
    # Opening by half the width keeps exactly the parts of lines wider than 5 um.
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(SPACE_UM * to_dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM * to_dbu) + 1, None)
    faults = []
    for pair in pairs.each():
        touches_wide = any(not (db.Region(edge.bbox().enlarged(1)) & wide).is_empty()
                           for edge in (pair.first, pair.second))
        if touches_wide:
            box = pair.bbox()
            faults.append(f"{pair.distance() * layout.dbu:.2f} um space beside a wide line at "
                          f"({box.left * layout.dbu:.1f}, {box.bottom * layout.dbu:.1f}) to "
                          f"({box.right * layout.dbu:.1f}, {box.top * layout.dbu:.1f})")
    print(f"topmetal2_spacing: {gds_file}: cell {cell.name}, {metal.count()} TopMetal2 polygons with fill, "
          f"{wide.count()} wide parts")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech-lef")
    parser.add_argument("--gds")
    parser.add_argument("--top")
    args = parser.parse_args()
    try:
        if args.gds:
            faults = check_gds(args.gds, args.top)
        elif args.def_file and args.tech_lef:
            faults = check_def(args.def_file, args.tech_lef)
        else:
            raise RuntimeError("give --gds, or --def with --tech-lef")
    except Exception as error:     # a crash or a missing input is a failure
        print(f"topmetal2_spacing: FAIL {error}")
        return 1
    for fault in faults[:50]:
        print(f"topmetal2_spacing: {fault}")
    rule = f"lines wider than {WIDE_UM} um, parallel over {RUN_UM} um, at least {SPACE_UM} um apart"
    if faults:
        print(f"topmetal2_spacing: FAIL {len(faults)} places closer than the rule ({rule})")
        return 1
    print(f"topmetal2_spacing: PASS ({rule})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
