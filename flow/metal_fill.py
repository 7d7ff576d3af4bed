#!/usr/bin/env python3
# Metal fill in tiles, as flat shapes in the top cell on each metal's fill datatype (22). Squares of 4 um
# on a 6 um pitch go where they keep 0.42 um from the layer's own metal, then squares of 1 um on a 3 um
# pitch in what is left; TopMetal1 and TopMetal2 get 5 x 10 um blocks, 3 um from their metal. Fill stays
# inside the seal ring, off the no-fill and slit layers, and off the SRAMs on Metal1 to Metal4.
# Usage: metal_fill.py IN.gds LAYER OUT.gds writes the fill of one layer into OUT.gds, in a top cell of the
# same name, so that the layers can run side by side; metal_fill.py --merge IN.gds FILL.gds... OUT.gds adds
# them to the layout.
import sys

import klayout.db as db

TILE = 400.0
LAYERS = {  # layer: (big width, big height, pitch, small width, small pitch, clearance to metal)
    8: (4.0, 4.0, 6.0, 1.0, 3.0, 0.42),
    10: (4.0, 4.0, 6.0, 1.0, 3.0, 0.42),
    30: (4.0, 4.0, 6.0, 1.0, 3.0, 0.42),
    50: (4.0, 4.0, 6.0, 1.0, 3.0, 0.42),
    67: (4.0, 4.0, 6.0, 1.0, 3.0, 0.42),
    126: (5.0, 10.0, 8.05, None, None, 3.0),
    134: (5.0, 10.0, 8.05, None, None, 3.0),
}
SRAM_KEEPOUT = {8, 10, 30, 50}
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
TRANSISTOR_MARK = (26, 0)

if sys.argv[1] == "--merge":
    layout = db.Layout()
    layout.read(sys.argv[2])
    for part in sys.argv[3:-1]:
        layout.read(part)
    layout.write(sys.argv[-1])
    sys.exit(0)

source, only, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region_of(layer, datatype, box, skip_srams=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip_srams:
        # The SRAMs' own metal holds millions of shapes; their outlines keep the fill away instead.
        shapes.unselect_cells("RM_IHPSG13_*")
    return db.Region(shapes)


# INSIDE THE SEAL RING
seal = db.Region(top.begin_shapes_rec(layout.find_layer(*EDGE_SEAL))).merged()
inside = seal.holes().merged()
if inside.is_empty():
    sys.exit("metal_fill: no seal ring (39/0) in the layout")
area = inside.bbox()

# SRAM OUTLINES
srams = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox().enlarged(um(1.0), um(1.0)))


def grid(box, width, height, pitch_x, pitch_y):
    """Squares on a pitch anchored at the die's origin, within the box."""
    boxes = db.Region()
    x0 = (box.left // um(pitch_x)) * um(pitch_x)
    y0 = (box.bottom // um(pitch_y)) * um(pitch_y)
    y = y0
    while y + um(height) <= box.top:
        x = x0
        while x + um(width) <= box.right:
            boxes.insert(db.Box(x, y, x + um(width), y + um(height)))
            x += um(pitch_x)
        y += um(pitch_y)
    return boxes


output = db.Layout()
output.dbu = dbu
output_top = output.create_cell(top.name)
for layer, (width, height, pitch, small, small_pitch, clearance) in LAYERS.items():
    if layer != only:
        continue
    fill_index = output.layer(layer, 22)
    total = 0
    x = area.left
    while x < area.right:
        y = area.bottom
        while y < area.top:
            tile = db.Box(x, y, min(x + um(TILE), area.right), min(y + um(TILE), area.top))
            near = tile.enlarged(um(10.0), um(10.0))
            skip = layer in SRAM_KEEPOUT
            metal = region_of(layer, 0, near, skip) + region_of(layer, 2, near, skip) + region_of(layer, 22, near, skip)
            blocked = metal.sized(um(clearance))
            blocked += region_of(layer, 23, near) + region_of(layer, 24, near)
            blocked += region_of(*NO_METAL_FILL, near)
            blocked += region_of(*TRANSISTOR_MARK, near).sized(um(1.0 if small else 4.9))
            if layer in SRAM_KEEPOUT:
                blocked += srams & db.Region(near)
            free = (inside & db.Region(tile)) - blocked
            if not free.is_empty():
                big = grid(tile, width, height, pitch, pitch if width == height else pitch + height - width).select_inside(free)
                output_top.shapes(fill_index).insert(big)
                total += big.count()
                if small:
                    left = free - big.sized(um(pitch - width))
                    little = grid(tile, small, small, small_pitch, small_pitch).select_inside(left)
                    output_top.shapes(fill_index).insert(little)
                    total += little.count()
            y += um(TILE)
        x += um(TILE)
    print(f"metal_fill: layer {layer}: {total} shapes", flush=True)

output.write(target)
