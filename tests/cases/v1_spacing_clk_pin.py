import os
import sys

import klayout.db as db

# One ICGx5p33DC clock gate from the platform's GDS, and with "fault" the detailed
# router's V1 onto its CLK pin as R43 placed it: the cut at (2.304, 0.180) um in the
# cell, 20.6 nm at the corners from the cell's own V1 at (2.332, 0.144), under an M2
# wire with a 5 nm end-cap. Written at run time, so that no kit file lies in the tree.

CELL = "ICGx5p33DC_ASAP7_75t_SL"

if len(sys.argv) != 3 or sys.argv[2] not in ("clean", "fault"):
    sys.exit("usage: v1_spacing_clk_pin.py OUT_GDS clean|fault")
out_gds, variant = sys.argv[1], sys.argv[2]
kit_gds = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds")

layout = db.Layout()
layout.read(kit_gds)
cell = layout.cell(CELL)
if cell is None:
    sys.exit(f"no cell {CELL} in {kit_gds}")
top = layout.create_cell("V1_SPACING_CASE")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# Router's cut and its M2 landing
if variant == "fault":
    v1 = layout.layer(21, 0)
    m2 = layout.layer(20, 0)
    top.shapes(v1).insert(db.DBox(2.304, 0.180, 2.322, 0.198))
    top.shapes(m2).insert(db.DBox(2.299, 0.180, 2.394, 0.198))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out_gds, options)
print(f"wrote {out_gds} ({variant})")
