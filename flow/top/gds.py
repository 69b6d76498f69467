"""GDS of the routed top: the final DEF streamed with the platform's layer map,
the kit's cells as instances and the partition's own GDS as egr_port."""
import os
import sys

import klayout.db as db

def_path, port_lef, port_gds, gds_path = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "egr_top"

# The technology file names its LEF relative to the DEF's folder, so the LEFs
# are given with full paths here, or the signal vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L")] + [port_lef]

# Cells come in empty from the DEF and take their layout from the kit's GDS.
config.macro_resolution_mode = 2
routed = db.Layout()
routed.read(def_path, options)
for vt in ("R", "L"):
    routed.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
top = routed.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")
for cell in list(routed.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Ports: the label goes on the pin shape's own datatype too, as in the kit's cells.
for index in routed.layer_indexes():
    info = routed.get_info(index)
    if info.datatype != 2 or info.layer not in range(19, 100):
        continue
    pin_layer = routed.layer(info.layer, 251)
    for shape in top.shapes(index).each():
        if shape.is_text():
            top.shapes(pin_layer).insert(shape.text)

# The partition's GDS comes first, so that its egr_port cell, with the kit's
# cells it uses, is the one kept: the routed top's empty egr_port and its
# copies of the same kit cells are skipped by name.
merged = db.Layout()
merged.read(port_gds)
if merged.cell("egr_port") is None:
    sys.exit(f"gds: no cell egr_port in {port_gds}")
staged = gds_path + ".top.gds"
routed.write(staged)
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
merged.read(staged, skip)
os.remove(staged)

top = merged.cell(top_name)
for cell in list(merged.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
used = {merged.cell(index).name for index in top.called_cells()}
if merged.cell("egr_port").is_empty() or "egr_port" not in used:
    sys.exit("gds: egr_port has no layout in the merged top")
empty = sorted(name for name in used if merged.cell(name).is_empty())
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: cells without layout: {' '.join(missing)}")
merged.write(gds_path)
print(f"gds: wrote {gds_path} with {len(used)} cell masters, empty: {' '.join(empty) or 'none'}")
