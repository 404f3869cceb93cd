# usage: klayout -zz -r flow/merge_gds.py -rd def=FILE.def -rd gds=FILE.gds -rd top=NAME
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

# the kit's reader settings and layer map; LEF files go in with full paths, because the
# technology counts relative ones from the DEF's folder and drops the vias it cannot find
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(klayout_tech, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]
lefdef.read_lef_with_def = False

def_file = globals()["def"]
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"{def_file} has no cell {top}")

# the abstracts of cells and macros give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for master in sram_masters:
    layout.read(os.path.join(srams, "gds", master + ".gds"))

empty = [
    layout.cell(index).name
    for index in top_cell.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
]
if empty:
    raise SystemExit(f"no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# the kit's rule deck takes pins from datatype 2 and wants metal of datatype 0 under each
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for number in metal_layers.values():
    pin = layout.find_layer(number, 2)
    drawing = layout.find_layer(number, 0)
    if pin is None or drawing is None:
        continue
    uncovered = pya.Region(top_cell.shapes(pin)) - pya.Region(top_cell.shapes(drawing))
    if not uncovered.is_empty():
        top_cell.shapes(drawing).insert(uncovered)

# only the design's own tree is written
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
merged.write(gds)
print(f"wrote {gds}: {merged.cells()} cells")
