"""Stream the final DEF to GDS with the kit's cell layouts, on the seven-layer stack."""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TOP = "plane_setup"
TECH_LEF = os.path.abspath("build/kit/asap7_tech_7m.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACROS = ["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
# GDS layers of V7, M8, V8, M9, V9 and the pad, none of which may appear
ABOVE_M7 = {75, 80, 85, 90, 95, 96}

in_def, out_gds = sys.argv[1], sys.argv[2]

# Reader options
# The kit's .lyt names its LEF files relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning. The LEF files are therefore given here with full paths.
tech = db.Technology()
tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(in_def, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"{in_def} has no cell {TOP}")
via_cells = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_cells += 1
    else:
        cell.clear()
if via_cells == 0:
    sys.exit("the DEF brought no via cells, so the LEF files were not read")

# Cell layouts
for path in CELL_GDS:
    print(f"reading {path}")
    layout.read(path)

# Top cell and what it uses, alone
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(TOP).copy_tree(top)

# The kit ships no layout for the SRAM macros, so they stay empty cells (black boxes).
errors = []
black_boxes = []
for cell in result.each_cell():
    if cell.name != TOP and cell.is_empty():
        if cell.name in MACROS:
            black_boxes.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    if cell.name != TOP and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer in ABOVE_M7 and not result.top_cell().begin_shapes_rec(index).at_end():
        errors.append(f"layer {info.layer}/{info.datatype} has shapes above M7")
if errors:
    sys.exit("\n".join(errors))

# No date stamps, so that two builds of one commit give the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_gds, options)
print(f"black boxes without layout: {', '.join(sorted(black_boxes)) or 'none'}")
print(f"layers: {sorted({(result.get_info(i).layer, result.get_info(i).datatype) for i in result.layer_indexes()})}")
print(f"wrote {out_gds}, {len(list(result.each_cell()))} cells")
