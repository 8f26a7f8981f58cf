import re
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
# cells stay empty placeholders here, and take their drawn layout from the GDS files below
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} read from {def_file}")

for path in gds_files.split():
    layout.read(path)
    print(f"gds: merged {path}")

# the libraries bring every cell they hold, used or not
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# the memories carry empty cells of their own, and only those may stay empty
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not empty_allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

layout.write(gds_out)
print(f"gds: wrote {gds_out} with {len(top.called_cells())} cells below {top.name}")
