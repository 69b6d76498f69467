"""Picture of the placed top: partitions, fences and cells by kind, from the DEF."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, port_lef, picture = sys.argv[1:4]
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + "asap7_tech_1x_201209.lef", kit + "asap7sc7p5t_28_L_1x_220121a.lef",
                    kit + "asap7sc7p5t_28_R_1x_220121a.lef", port_lef]
config.produce_cell_outlines = True
config.instance_property_name = "name"
for kind in ("routing", "special_routing", "pins", "obstructions", "blockages", "via_geometry"):
    setattr(config, "produce_" + kind, False)
# Cell sizes from the LEF files
sizes = {}
for lef in config.lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Cells by kind, each on a layer of its own
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("egr_top")
kinds = {
    "partition": ("#808080", lambda name, cell: cell.startswith("egr_port")),
    "spare": ("#ff4040", lambda name, cell: name.startswith("spare")),
    "repeater": ("#40a0ff", lambda name, cell: name.startswith("repeater")),
    "register": ("#40ff40", lambda name, cell: cell.startswith(("SDFH", "DFF", "ICG"))),
    "other": ("#ffd040", lambda name, cell: not cell.startswith(("TAPCELL", "FILLER"))),
}
layers = {kind: picture_layout.layer(index, 0) for index, kind in enumerate(kinds, start=1)}
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    cell = instance.cell.name
    if cell not in sizes:
        continue
    width, height = sizes[cell]
    box = instance.dcplx_trans * db.DBox(0, 0, width, height)
    for kind, (colour, test) in kinds.items():
        if test(name, cell):
            canvas.shapes(layers[kind]).insert(box.to_itype(picture_layout.dbu))
            break


print(" ".join(f"{kind} {canvas.shapes(layers[kind]).size()}" for kind in kinds))
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
for kind, (colour, test) in kinds.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(kinds).index(kind) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1600, 500)
