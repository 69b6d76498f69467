#!/usr/bin/env python3
"""Bad input for the layout XOR: a GDS copy with a gate and an active shape added to the top cell."""
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"base_layer_edit: no cell {top_name} in {source}")
box = top.bbox()
centre = box.center()
for layer in (7, 11):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(centre.x, centre.y, centre.x + 200, centre.y + 400))
layout.write(target)
