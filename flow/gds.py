# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
# klayout ends with exit code 0 on sys.exit, so faults raise an error.
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ["L", "R", "SL"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
sram_masters = os.environ["SRAM_MASTERS"].split()
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in sram_masters]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]

# CELL LAYOUTS
cell_layouts = []
for path in cell_gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF
# The platform's technology gives the layer map and the DEF reader's
# settings. Cells with a layout in the kit's GDS are taken from it, so
# they stay instances of the kit's own cells. The SRAMs have no layout in
# the kit and are written as empty cells of their own names, black boxes.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"expected one top cell in {def_file}, found {len(top)}")
top = top[0]

# CHECKS
# Every cell below the top must have a layout, except the SRAMs.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
missing = sorted(name for name in empty if name not in sram_masters)
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(missing)}")
instances = sum(1 for _ in top.each_inst())
print(f"top {top.name}: {instances} instances, {len(list(top.called_cells()))} cells, empty: {' '.join(sorted(empty))}")

layout.write(gds_file)
print(f"wrote {gds_file}")
