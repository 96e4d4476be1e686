# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
build = os.environ.get("BUILD_DIR", os.path.join("build", level))
def_path = os.path.join(build, "eco.def")
gds_path = os.path.join(build, "eco.gds")

# Read the technology's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Take each cell's layout from the kit's GDS
# The SRAM macro has no layout in the platform, so it keeps its LEF pins and
# stays a black box for the decks.
lef_dir = os.path.join(platform, "lef")
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
]
layout_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# Take the partitions' abstracts and layouts at the top
if level == "dde_top":
    for partition in ("dde_bank", "dde_verify"):
        lef_files.append(os.path.abspath(os.path.join("build", partition, "views", partition + ".lef")))
        layout_files.append(os.path.abspath(os.path.join("build", partition, "eco.gds")))
lefdef.lef_files = lef_files
lefdef.macro_layout_files = layout_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

print(f"gds: reading {def_path}")
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != level:
    print(f"gds: top cell is {top.name}, not {level}")
    sys.exit(1)

# Check that every instance found its layout
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")
)
if empty:
    print(f"gds: {len(empty)} cells have no layout, {', '.join(empty[:10])}")
    sys.exit(1)

# Copy the port shapes onto drawn metal
# The reader puts pins on datatype 251, which the DRC deck and the next level
# up do not read as metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(metal).insert(shapes)
print(f"gds: {copied} port shapes copied to drawn metal")

layout.write(gds_path)
print(f"gds: wrote {gds_path}")
