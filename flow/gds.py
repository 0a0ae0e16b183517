import os
import re
import resource
import sys
import time

import klayout.db as db

start = time.time()
build_dir = os.environ.get("BUILD_DIR", "build/flow")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design_name = "yalu_mbu"
vt_flavors = ["L", "R", "SL"]
macro_masters = ["fakeram_256x64", "fakeram_256x128"]

# The platform ships no layout of its SRAM abstracts, so they stay empty cells (black boxes)
allow_empty = re.compile(r"fakeram_.*")

# READER
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder,
# and a DEF read from another folder then loses its vias with only a warning, so every LEF
# is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in vt_flavors]
lef_files += [os.path.join(platform_dir, "lef", f"{master}.lef") for master in macro_masters]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"GDS no cell {design_name} in the DEF")

# Cells keep only their LEF abstract after the DEF, and are emptied so that the library
# layouts fill them. Vias that the DEF names are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in vt_flavors]
for gds_file in gds_files:
    print(f"GDS reading {gds_file}")
    layout.read(gds_file)

# Only the design's tree goes out, without the libraries' unused cells
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(layout.cell(design_name))

errors = 0
empty = 0
for cell in output.each_cell():
    if cell.cell_index() == output_top.cell_index():
        continue
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            empty += 1
            print(f"GDS {cell.name} has no layout and stays a black box")
        else:
            errors += 1
            print(f"GDS ERROR {cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors += 1
        print(f"GDS ERROR {cell.name} is not placed in {design_name}")

gds_path = os.path.join(build_dir, "6_final.gds")
output.write(gds_path)

seconds = time.time() - start
peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
with open(os.path.join(build_dir, "6_gds.summary.txt"), "w") as summary:
    summary.write(f"run_time_s {seconds:.1f}\n")
    summary.write(f"peak_memory_mb {peak_mb:.0f}\n")
    summary.write(f"cells {output.cells()} black_boxes {empty} errors {errors}\n")
print(f"GDS {gds_path}: {output.cells()} cells, {empty} black boxes, {errors} errors, {seconds:.1f} s")
sys.exit(1 if errors else 0)
