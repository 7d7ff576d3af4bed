#!/usr/bin/env python3
import os
import sys

import klayout.db
import klayout.lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402

KINDS = {"die": 0x808080, "macro": 0x606060, "logic": 0x3070ff, "station": 0xff4040, "lockup": 0xffff00,
         "pad": 0x40c040}

masters = check_floorplan.read_lef(os.environ["LEFS"].split())
design = check_floorplan.read_def(os.environ["DEF"])
layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS)}
top.shapes(layers["die"]).insert(klayout.db.DBox(*design["die"]))
for name, component in design["components"].items():
    master = masters.get(component["master"])
    if master is None or component["x"] is None:
        continue
    if master["class"] == "BLOCK":
        kind = "macro"
    elif master["class"].startswith(("PAD", "COVER")):
        kind = "pad"
    elif "_station" in name:
        kind = "station"
    elif "lockup" in name:
        kind = "lockup"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(klayout.db.DBox(*check_floorplan.box_of(component, masters)))

view = klayout.lay.LayoutView()
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(layout)
cellview.cell_name = "placement"
for index, (kind, color) in enumerate(KINDS.items()):
    node = klayout.lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if kind in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1600")), int(os.environ.get("HEIGHT", "600")))
