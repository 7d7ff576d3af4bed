#!/usr/bin/env python3
import sys

import klayout.db as db

TILE = 400.0
GRID = 0.005
REPEATS = 3

# Metal1 to Metal5: MFil.c 0.42 to metal, MFil.b 0.42 between fills, MFil.d 1.0 to TRANS, width 1 to 5 um
# (MFil.a2 flags a box of 5.0 um and two grid steps, so the longest side is 4.98 um and 4.99 after them).
METAL = {
    "boxes": [(4.0, 4.0), (4.98, 2.45), (2.45, 4.98), (4.98, 2.0), (2.0, 4.98), (4.98, 1.5), (1.5, 4.98),
              (4.98, 1.0), (1.0, 4.98), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)],
    "spacing": 0.5,
    "target": 0.42,
}
# Activ: AFil.c1 0.42 to Activ, AFil.c 1.1 to Cont and GatPoly, AFil.d 1.0 to NWell and nBuLay, AFil.e 1.0 to
# TRANS, AFil.i 1.5 to PWell:block, AFil.b 0.42 between fills, width 1 to 5 um.
ACTIV = {
    "boxes": [(4.0, 4.0), (4.0, 2.0), (2.0, 4.0), (2.0, 2.0), (1.2, 1.2)],
    "spacing": 1.0,
    "target": 0.45,
}
# layer: [(datatype, clearance)] of the shapes that the fill keeps away from
KEEP_AWAY = {
    1: [((1, 0), 0.42), ((1, 2), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0),
        ((46, 21), 1.5), ((26, 0), 1.0), ((1, 23), 0.0)],
}
for metal in (8, 10, 30, 50, 67):
    KEEP_AWAY[metal] = [((metal, 0), 0.42), ((metal, 2), 0.42), ((metal, 23), 0.0), ((metal, 24), 0.0),
                        ((160, 0), 0.0), ((26, 0), 1.0)]
# TopMetal1 and TopMetal2: (width, height, pitch x, pitch y, clearance to metal)
TOP_METAL = {126: (5.0, 10.0, 8.05, 13.05, 3.0), 134: (5.0, 10.0, 8.05, 13.05, 3.0)}
SRAM_KEEPOUT = {1: 2.0, 8: 1.0, 10: 1.0, 30: 1.0, 50: 1.0}
PAD_KEEPOUT = {1: 1.0}
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 2.0

# MERGE
if sys.argv[1] == "--merge":
    layout = db.Layout()
    layout.read(sys.argv[2])
    for part in sys.argv[3:-1]:
        layout.read(part)
    layout.write(sys.argv[-1])
    sys.exit(0)

# LAYER, or LAYER:PART:PARTS for one of PARTS processes that share the layer's tile columns
source, job, target = sys.argv[1], sys.argv[2], sys.argv[3]
only, part, parts = (int(field) for field in (job + ":0:1").split(":")[:3])
if only not in KEEP_AWAY and only not in TOP_METAL:
    sys.exit(f"fill: no fill is defined for layer {only}")
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region_of(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    # The SRAMs' own shapes number millions, so their outlines keep the fill away instead.
    shapes.unselect_cells("RM_IHPSG13_*")
    return db.Region(shapes)


# INSIDE THE SEAL RING
seal = db.Region(top.begin_shapes_rec(layout.find_layer(*EDGE_SEAL))).merged()
inside = seal.holes().merged().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    sys.exit("fill: no seal ring (39/0) in the layout")
area = inside.bbox()

# OUTLINES KEPT FREE
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_") and only in SRAM_KEEPOUT:
        margin = um(SRAM_KEEPOUT[only])
        outlines.insert(instance.bbox().enlarged(margin, margin))
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")) and only in PAD_KEEPOUT:
        margin = um(PAD_KEEPOUT[only])
        outlines.insert(instance.bbox().enlarged(margin, margin))
outlines.merge()


def snapped(box):
    """The box cut inward to the manufacturing grid."""
    step = um(GRID)
    left = -((-box.left) // step) * step
    bottom = -((-box.bottom) // step) * step
    right = (box.right // step) * step
    top_edge = (box.top // step) * step
    return db.Box(left, bottom, right, top_edge)


def tile_fill(tile, free, rules, metal_area, scratch):
    """Boxes for one tile's free region, largest first, until the tile's target density."""
    spacing = um(rules["spacing"])
    smallest = um(min(min(size) for size in rules["boxes"])) - um(2 * GRID)
    boxes = []
    remaining = free
    goal = rules["target"] * tile.area()
    filled = 0
    # each size runs again on what it left, whose pieces then get an origin of their own
    for width, height in [size for size in rules["boxes"] for _ in range(REPEATS)]:
        if remaining.is_empty() or metal_area + filled >= goal:
            break
        # sizes get two grid steps, which the cut to the grid may take off again
        w, h = um(width + 2 * GRID), um(height + 2 * GRID)
        cell = scratch.create_cell("pass")
        shape = scratch.create_cell("box")
        shape.shapes(scratch.layer(1, 0)).insert(db.Box(0, 0, w, h))
        parts = db.Region()
        untouched = db.Region()
        cell.fill_region(remaining, shape.cell_index(), db.Box(0, 0, w, h), db.Vector(w + spacing, 0),
                         db.Vector(0, h + spacing), None, parts, db.Vector(spacing, spacing), untouched)
        new = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            for a in range(max(array.na, 1)):
                for b in range(max(array.nb, 1)):
                    shift = array.trans.disp + (array.a * a if array.na > 1 else db.Vector()) + \
                        (array.b * b if array.nb > 1 else db.Vector())
                    placed = snapped(db.Box(0, 0, w, h).moved(shift))
                    if placed.width() >= smallest and placed.height() >= smallest:
                        new.append(placed)
        cell.delete()
        shape.delete()
        remaining = parts + untouched
        added = sum(box.area() for box in new)
        if new and metal_area + filled + added > goal:
            # the pass that reaches the target keeps an even share of its boxes, spread over the tile
            share = max(goal - metal_area - filled, 0) / added
            new.sort(key=lambda box: (box.bottom, box.left))
            new = [box for index, box in enumerate(new) if int((index + 1) * share) > int(index * share)]
            added = sum(box.area() for box in new)
        boxes += new
        filled += added
    # two boxes closer than the kit's fill spacing, from two pieces of the free area, are dropped
    region = db.Region()
    region.merged_semantics = False
    for box in boxes:
        region.insert(box)
    close = region.space_check(um(0.42))
    if not close.is_empty():
        region = region.not_interacting(close.polygons(1))
    return region


output = db.Layout()
output.dbu = dbu
output_top = output.create_cell(top.name)
fill_index = output.layer(only, 22)
scratch = db.Layout()
scratch.dbu = dbu
total = 0
x = area.left
column = 0
while x < area.right:
    if column % parts != part:
        x += um(TILE)
        column += 1
        continue
    y = area.bottom
    while y < area.top:
        tile = db.Box(x, y, min(x + um(TILE), area.right), min(y + um(TILE), area.top))
        near = tile.enlarged(um(10.0), um(10.0))
        if only in TOP_METAL:
            width, height, pitch_x, pitch_y, clearance = TOP_METAL[only]
            metal = region_of(only, 0, near) + region_of(only, 2, near) + region_of(only, 22, near)
            blocked = metal.sized(um(clearance)) + region_of(only, 23, near) + region_of(only, 24, near)
            blocked += region_of(160, 0, near) + region_of(26, 0, near).sized(um(4.9))
            free = (inside & db.Region(tile)) - blocked
            grid = db.Region()
            x0 = (tile.left // um(pitch_x)) * um(pitch_x)
            y0 = (tile.bottom // um(pitch_y)) * um(pitch_y)
            gy = y0
            while gy + um(height) <= tile.top:
                gx = x0
                while gx + um(width) <= tile.right:
                    grid.insert(db.Box(gx, gy, gx + um(width), gy + um(height)))
                    gx += um(pitch_x)
                gy += um(pitch_y)
            placed = grid.select_inside(free)
        else:
            rules = ACTIV if only == 1 else METAL
            own = region_of(only, 0, near) + region_of(only, 2, near)
            blocked = db.Region()
            for (layer, datatype), clearance in KEEP_AWAY[only]:
                shapes = own if (layer, datatype) == (only, 0) else region_of(layer, datatype, near)
                if (layer, datatype) == (only, 2):
                    continue
                blocked += shapes.sized(um(clearance)) if clearance else shapes
            blocked += outlines & db.Region(near)
            # a margin at the tile's edge keeps the fill of two tiles apart
            inner = tile.enlarged(-um(rules["spacing"] / 2), -um(rules["spacing"] / 2))
            free = ((inside & db.Region(inner)) - blocked).merged()
            metal_area = (own & db.Region(tile)).area()
            placed = tile_fill(tile, free, rules, metal_area, scratch)
        output_top.shapes(fill_index).insert(placed)
        total += placed.count()
        y += um(TILE)
    x += um(TILE)
    column += 1
    print(f"fill: layer {only}: column at x = {x * dbu:.0f} um, {total} boxes", flush=True)
print(f"fill: layer {only}: {total} boxes", flush=True)

output.write(target)
