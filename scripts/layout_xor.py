#!/usr/bin/env python3
"""Layout XOR of two GDS files, layer by layer: layout_xor.py OLD.gds NEW.gds TOP

Fails unless every difference lies on M1 to M9 or on V1 to V9, the layers that a
metal-only change may touch.
"""
import collections
import sys

import klayout.db as db

# ASAP7 GDS layer numbers
NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
    13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3",
    35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY",
    101: "TEXT", 110: "SRAMVT", 235: "Die Area",
}
METAL = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

if len(sys.argv) != 4:
    sys.exit("usage: layout_xor.py OLD.gds NEW.gds TOP")
old_path, new_path, top_name = sys.argv[1:4]


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"layout_xor: FAIL  cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"layout_xor: FAIL  {path} has no cell {top_name}")
    return layout, top


old_layout, old_top = load(old_path)
new_layout, new_top = load(new_path)
if old_layout.dbu != new_layout.dbu:
    sys.exit(f"layout_xor: FAIL  database units differ ({old_layout.dbu} and {new_layout.dbu})")

layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})

# Polygons in deep mode, so that the kit's cells are compared once and not for every placement
store = db.DeepShapeStore()
store.threads = 2
differences = {}
for layer, datatype in layers:
    regions = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    differences[(layer, datatype)] = (regions[0] ^ regions[1]).count()

# Labels, cell by cell, since a flat list would hold every pin of every placed cell
def labels(layout):
    found = collections.Counter()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                found[(cell.name, info.layer, info.datatype, text.string, text.x, text.y)] += 1
    return found


old_labels = labels(old_layout)
new_labels = labels(new_layout)
label_differences = collections.Counter()
for key in set(old_labels) | set(new_labels):
    label_differences[key[1:3]] += abs(old_labels[key] - new_labels[key])

# Table
failures = []
print(f"{'layer':<10} {'gds':>8} {'polygons':>10} {'labels':>8}")
for key in layers:
    layer, datatype = key
    name = NAMES.get(layer, "?")
    count = differences[key]
    text_count = label_differences[key]
    print(f"{name:<10} {layer:>4}/{datatype:<3} {count:>10} {text_count:>8}")
    if (count or text_count) and layer not in METAL:
        failures.append(f"{name} ({layer}/{datatype}): {count} polygons and {text_count} labels differ")

changed = sum(differences.values()) + sum(label_differences.values())
for failure in failures:
    print(f"layout_xor: FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"layout_xor: PASS  {changed} differences between {old_path} and {new_path}, all on M1 to M9 and V1 to V9")
