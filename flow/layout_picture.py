#!/usr/bin/env python3
import os

import klayout.db
import klayout.lay

view = klayout.lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LYP"])
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1600")), int(os.environ.get("HEIGHT", "600")))
