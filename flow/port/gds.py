# GDS of the routed partition: the final DEF streamed with the platform's layer
# map, every standard cell an instance of the kit's own layout
import os
import sys

import pya

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["R", "L", "SL"]
top_name = "egr_port"

# The technology file names its LEF relative to the DEF's folder, so the LEFs
# are given with full paths here, or the signal vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + \
    [os.path.join(platform, "lef", "fakeram_256x128.lef")]

# Cells come in empty from the DEF and take their layout from the kit's GDS.
# The SRAM has no layout, so it stays an empty cell that the checks treat as a
# black box.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_path, options)
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# cells that the partition does not use
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Ports: the label goes on the pin shape's own datatype too, as in the kit's cells.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2 or info.layer not in range(19, 100):
        continue
    pin_layer = layout.layer(info.layer, 251)
    for shape in top.shapes(index).each():
        if shape.is_text():
            top.shapes(pin_layer).insert(shape.text)

used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: cells without layout: {' '.join(missing)}")
layout.write(gds_path)
print(f"gds: wrote {gds_path} with {len(used)} cell masters, empty: {' '.join(empty) or 'none'}")
