# klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd out=GDS -rd top=pjc [-rd library=NAME]
import os
import sys

import pya


# klayout ends with status 0 on SystemExit, so a failure leaves by os._exit
def fail(text):
    print(f"stream_gds: {text}", file=sys.stderr, flush=True)
    os._exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
gds_folder = os.path.join(platform, "gds")

lefs = [os.path.join(lef_folder, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x28.lef",
    "fakeregfile_32x46.lef",
)]
cell_layouts = [os.path.join(gds_folder, name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
for path in lefs + cell_layouts + [def_file]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# the technology's layer map, with absolute LEF paths, since the kit's own are relative to the flow's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# cell layouts merged by name into the placeholder cells
for path in cell_layouts:
    layout.read(path)

# every instantiated cell must have a layout, except the SRAM models, whose kit ships abstracts only
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("fake"):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without a layout, such as {sorted(empty)[:5]}")

# the libraries' cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected only {top}")

# a revision of a macro keeps the macro's top cell and names itself as the stream's library
library = globals().get("library", "")
if library:
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = library
    layout.write(out, options)
else:
    layout.write(out)
print(f"stream_gds: {out}, {layout.cells()} cells, library {library or 'default'}")
