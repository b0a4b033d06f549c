import os
import sys

import klayout.db as db

design, def_path, tracker_lef, tracker_gds, gds_path = sys.argv[1:6]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", name)
        for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]]
cells = [os.path.join(platform, "gds", name)
         for name in ["sg13g2_stdcell.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"]]

# the cells and the trackers come from their own layouts, not from LEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lefs + [os.path.abspath(tracker_lef)]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# the tracker's layout holds the kit's cells that it uses, already filled; the kit's own files
# then fill only the cells that the top alone uses
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
layout.read(tracker_gds, merge)
filled = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
for path in cells:
    kit = db.Layout()
    kit.read(path)
    for cell in kit.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name in filled:
            continue
        target.copy_tree(cell)
        filled.add(cell.name)

# the SRAM's layout holds empty placeholder cells of its own
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.parent_cells() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
if missing:
    sys.exit(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

# every pin shape also stands on its metal's drawing layer, so that wires meet metal
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    region = db.Region(top.shapes(index)) - db.Region(top.shapes(drawing))
    copied += region.count()
    top.shapes(drawing).insert(region)
print(f"pin shapes copied to drawing layers: {copied}")

for cell in layout.top_cells():
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)
layout.write(gds_path)
print(f"wrote {gds_path}: {layout.cells()} cells, trackers from {tracker_gds}")
