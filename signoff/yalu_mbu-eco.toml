include = "signoff/yalu_mbu.limits.toml"
design = "eco/design.json"

# A flat block of 139,000 cells: every tool gets four times its usual time-out
patience = 4

# The design and the benches name the patched copy of the RTL, bench and model that
# make eco-src writes under build/eco/src

# PHYSICAL ECO
# make eco-layout writes the patched layout and keeps a copy of the routed base database
# that it started from, which the [frozen] table compares against. The new flops join
# existing clock leaves, so the clock tree gains exactly these sinks.
[vars]
build = "build/eco/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$build/eco_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["g_bank[*].u_bank.small_mode$_DFF_P_", "u_core_access.u_small_batch_sync.stage[0][*]$_DFF_P_",
          "u_reg_port.control_small_batch$_SDFFE_PN0P_"]
reason = "the small-batch ECO adds cells around the routed base and moves none of its cells; its twelve new flops are the only new clock sinks"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 600

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# BENCH RUNS
# The design's JSON holds the twelve runs that one bench may have, so the base's age phase
# and idle counter runs and the small-batch runs are further benches of the same top and
# files. Figures of these runs are not recorded, so test=small_rate itself holds the
# small-batch rate to one update a cycle.

[[extra_bench]]
top = "yalu_mbu_tb"
files = ["build/eco/src/model/yalu_model.sv", "build/eco/src/tb/yalu_mbu_tb.sv"]
plusargs = ["+test=age_phase", "+test=idle_count"]

[[extra_bench]]
top = "yalu_mbu_tb"
files = ["build/eco/src/model/yalu_model.sv", "build/eco/src/tb/yalu_mbu_tb.sv"]
plusargs = ["+test=small_seal", "+test=small_fill", "+test=small_traffic", "+test=small_reg_reset",
            "+test=small_core_reset", "+test=small_rate"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The specification budgets the scan ports only in shift. In func mode the constraints
# give chains 0 to 14 the budgets of the core_clk data ports, and chain 15 the larger
# ones of the register port.

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# TEST LOGIC ADDED BY THE FLOW

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]",
  "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]",
  "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]",
  "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]",
  "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"
]
reason = "ingress word bits 127 to 104 are reserved and ignored by the unit"

# CROSSINGS: RESETS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the two asynchronous-clear stages of its domain's reset_synchronizer, which release on that domain's clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives each domain's reset from its pin as an input timed to that domain's clock"

# CROSSINGS: REGISTER PORT HANDSHAKE

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req*", "u_reg_port.load_req*", "u_reg_port.control_enable*",
        "u_reg_port.control_small_batch*"]
stages = 3
reason = "transfer and shadow-load request flags, CONTROL.ENABLE and CONTROL.SMALL_BATCH are levels from reg_clk registers, each into a three-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.xfer_ack*", "u_core_access.load_ack*"]
reason = "transfer and shadow-load acknowledge flags are levels from core_clk registers, each into a two-stage synchronizer on reg_clk"

# CROSSINGS: HELD DATA

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write*", "u_reg_port.xfer_addr*", "u_reg_port.xfer_wdata*"]
reason = "the held transfer direction, address and write data stay still while xfer_req is high, and the core copies them only when it starts a transfer on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.load_group_base*", "u_reg_port.load_age_limit*"]
reason = "the held GROUP_BASE and AGE_LIMIT values stay still while load_req is high, and the core shadows load them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.xfer_rdata*"]
reason = "the held read data stays still while xfer_ack is high, and reg_port captures it on its synchronized acknowledge"

# POWER
# The feeds model the NIC's bumps over the block. Rerun the generator named below after
# any change of the outline, the keep-out or the M9 mesh, and paste its output here.

[power]
workload = "test=workload"
# generated by scripts/power_sources.py --die 369.792 231.12 --keepout 305.424 99.36
sources.VDD = [
  # bump at (34.896, 15.560)
  ["M9", 34.960, 8.360], ["M9", 34.960, 9.960], ["M9", 34.960, 11.560], ["M9", 34.960, 13.160], ["M9", 34.960, 14.760], ["M9", 34.960, 16.360], ["M9", 34.960, 17.960], ["M9", 34.960, 19.560], ["M9", 34.960, 21.160], ["M9", 34.960, 22.760],
  # bump at (84.896, 15.560)
  ["M9", 86.160, 8.360], ["M9", 86.160, 9.960], ["M9", 86.160, 11.560], ["M9", 86.160, 13.160], ["M9", 86.160, 14.760], ["M9", 86.160, 16.360], ["M9", 86.160, 17.960], ["M9", 86.160, 19.560], ["M9", 86.160, 21.160], ["M9", 86.160, 22.760],
  # bump at (134.896, 15.560)
  ["M9", 137.360, 8.360], ["M9", 137.360, 9.960], ["M9", 137.360, 11.560], ["M9", 137.360, 13.160], ["M9", 137.360, 14.760], ["M9", 137.360, 16.360], ["M9", 137.360, 17.960], ["M9", 137.360, 19.560], ["M9", 137.360, 21.160], ["M9", 137.360, 22.760],
  # bump at (184.896, 15.560)
  ["M9", 188.560, 8.360], ["M9", 188.560, 9.960], ["M9", 188.560, 11.560], ["M9", 188.560, 13.160], ["M9", 188.560, 14.760], ["M9", 188.560, 16.360], ["M9", 188.560, 17.960], ["M9", 188.560, 19.560], ["M9", 188.560, 21.160], ["M9", 188.560, 22.760],
  # bump at (234.896, 15.560)
  ["M9", 239.760, 8.360], ["M9", 239.760, 9.960], ["M9", 239.760, 11.560], ["M9", 239.760, 13.160], ["M9", 239.760, 14.760], ["M9", 239.760, 16.360], ["M9", 239.760, 17.960], ["M9", 239.760, 19.560], ["M9", 239.760, 21.160], ["M9", 239.760, 22.760],
  # bump at (284.896, 15.560)
  ["M9", 290.960, 8.360], ["M9", 290.960, 9.960], ["M9", 290.960, 11.560], ["M9", 290.960, 13.160], ["M9", 290.960, 14.760], ["M9", 290.960, 16.360], ["M9", 290.960, 17.960], ["M9", 290.960, 19.560], ["M9", 290.960, 21.160], ["M9", 290.960, 22.760],
  # bump at (334.896, 15.560)
  ["M9", 342.160, 8.360], ["M9", 342.160, 9.960], ["M9", 342.160, 11.560], ["M9", 342.160, 13.160], ["M9", 342.160, 14.760], ["M9", 342.160, 16.360], ["M9", 342.160, 17.960], ["M9", 342.160, 19.560], ["M9", 342.160, 21.160], ["M9", 342.160, 22.760],
  # bump at (34.896, 65.560)
  ["M9", 34.960, 58.360], ["M9", 34.960, 59.960], ["M9", 34.960, 61.560], ["M9", 34.960, 63.160], ["M9", 34.960, 64.760], ["M9", 34.960, 66.360], ["M9", 34.960, 67.960], ["M9", 34.960, 69.560], ["M9", 34.960, 71.160], ["M9", 34.960, 72.760],
  # bump at (84.896, 65.560)
  ["M9", 86.160, 58.360], ["M9", 86.160, 59.960], ["M9", 86.160, 61.560], ["M9", 86.160, 63.160], ["M9", 86.160, 64.760], ["M9", 86.160, 66.360], ["M9", 86.160, 67.960], ["M9", 86.160, 69.560], ["M9", 86.160, 71.160], ["M9", 86.160, 72.760],
  # bump at (134.896, 65.560)
  ["M9", 137.360, 58.360], ["M9", 137.360, 59.960], ["M9", 137.360, 61.560], ["M9", 137.360, 63.160], ["M9", 137.360, 64.760], ["M9", 137.360, 66.360], ["M9", 137.360, 67.960], ["M9", 137.360, 69.560], ["M9", 137.360, 71.160], ["M9", 137.360, 72.760],
  # bump at (184.896, 65.560)
  ["M9", 188.560, 58.360], ["M9", 188.560, 59.960], ["M9", 188.560, 61.560], ["M9", 188.560, 63.160], ["M9", 188.560, 64.760], ["M9", 188.560, 66.360], ["M9", 188.560, 67.960], ["M9", 188.560, 69.560], ["M9", 188.560, 71.160], ["M9", 188.560, 72.760],
  # bump at (234.896, 65.560)
  ["M9", 239.760, 58.360], ["M9", 239.760, 59.960], ["M9", 239.760, 61.560], ["M9", 239.760, 63.160], ["M9", 239.760, 64.760], ["M9", 239.760, 66.360], ["M9", 239.760, 67.960], ["M9", 239.760, 69.560], ["M9", 239.760, 71.160], ["M9", 239.760, 72.760],
  # bump at (284.896, 65.560)
  ["M9", 290.960, 58.360], ["M9", 290.960, 59.960], ["M9", 290.960, 61.560], ["M9", 290.960, 63.160], ["M9", 290.960, 64.760], ["M9", 290.960, 66.360], ["M9", 290.960, 67.960], ["M9", 290.960, 69.560], ["M9", 290.960, 71.160], ["M9", 290.960, 72.760],
  # bump at (334.896, 65.560)
  ["M9", 342.160, 58.360], ["M9", 342.160, 59.960], ["M9", 342.160, 61.560], ["M9", 342.160, 63.160], ["M9", 342.160, 64.760], ["M9", 342.160, 66.360], ["M9", 342.160, 67.960], ["M9", 342.160, 69.560], ["M9", 342.160, 71.160], ["M9", 342.160, 72.760],
  # bump at (34.896, 115.560)
  ["M9", 34.960, 108.360], ["M9", 34.960, 109.960], ["M9", 34.960, 111.560], ["M9", 34.960, 113.160], ["M9", 34.960, 114.760], ["M9", 34.960, 116.360], ["M9", 34.960, 117.960], ["M9", 34.960, 119.560], ["M9", 34.960, 121.160], ["M9", 34.960, 122.760],
  # bump at (84.896, 115.560)
  ["M9", 86.160, 108.360], ["M9", 86.160, 109.960], ["M9", 86.160, 111.560], ["M9", 86.160, 113.160], ["M9", 86.160, 114.760], ["M9", 86.160, 116.360], ["M9", 86.160, 117.960], ["M9", 86.160, 119.560], ["M9", 86.160, 121.160], ["M9", 86.160, 122.760],
  # bump at (134.896, 115.560)
  ["M9", 137.360, 108.360], ["M9", 137.360, 109.960], ["M9", 137.360, 111.560], ["M9", 137.360, 113.160], ["M9", 137.360, 114.760], ["M9", 137.360, 116.360], ["M9", 137.360, 117.960], ["M9", 137.360, 119.560], ["M9", 137.360, 121.160], ["M9", 137.360, 122.760],
  # bump at (184.896, 115.560)
  ["M9", 188.560, 108.360], ["M9", 188.560, 109.960], ["M9", 188.560, 111.560], ["M9", 188.560, 113.160], ["M9", 188.560, 114.760], ["M9", 188.560, 116.360], ["M9", 188.560, 117.960], ["M9", 188.560, 119.560], ["M9", 188.560, 121.160], ["M9", 188.560, 122.760],
  # bump at (234.896, 115.560)
  ["M9", 239.760, 108.360], ["M9", 239.760, 109.960], ["M9", 239.760, 111.560], ["M9", 239.760, 113.160], ["M9", 239.760, 114.760], ["M9", 239.760, 116.360], ["M9", 239.760, 117.960], ["M9", 239.760, 119.560], ["M9", 239.760, 121.160], ["M9", 239.760, 122.760],
  # bump at (284.896, 115.560)
  ["M9", 290.960, 108.360], ["M9", 290.960, 109.960], ["M9", 290.960, 111.560], ["M9", 290.960, 113.160], ["M9", 290.960, 114.760], ["M9", 290.960, 116.360], ["M9", 290.960, 117.960], ["M9", 290.960, 119.560], ["M9", 290.960, 121.160], ["M9", 290.960, 122.760],
  # bump at (34.896, 165.560)
  ["M9", 34.960, 158.360], ["M9", 34.960, 159.960], ["M9", 34.960, 161.560], ["M9", 34.960, 163.160], ["M9", 34.960, 164.760], ["M9", 34.960, 166.360], ["M9", 34.960, 167.960], ["M9", 34.960, 169.560], ["M9", 34.960, 171.160], ["M9", 34.960, 172.760],
  # bump at (84.896, 165.560)
  ["M9", 86.160, 158.360], ["M9", 86.160, 159.960], ["M9", 86.160, 161.560], ["M9", 86.160, 163.160], ["M9", 86.160, 164.760], ["M9", 86.160, 166.360], ["M9", 86.160, 167.960], ["M9", 86.160, 169.560], ["M9", 86.160, 171.160], ["M9", 86.160, 172.760],
  # bump at (134.896, 165.560)
  ["M9", 137.360, 158.360], ["M9", 137.360, 159.960], ["M9", 137.360, 161.560], ["M9", 137.360, 163.160], ["M9", 137.360, 164.760], ["M9", 137.360, 166.360], ["M9", 137.360, 167.960], ["M9", 137.360, 169.560], ["M9", 137.360, 171.160], ["M9", 137.360, 172.760],
  # bump at (184.896, 165.560)
  ["M9", 188.560, 158.360], ["M9", 188.560, 159.960], ["M9", 188.560, 161.560], ["M9", 188.560, 163.160], ["M9", 188.560, 164.760], ["M9", 188.560, 166.360], ["M9", 188.560, 167.960], ["M9", 188.560, 169.560], ["M9", 188.560, 171.160], ["M9", 188.560, 172.760],
  # bump at (234.896, 165.560)
  ["M9", 239.760, 158.360], ["M9", 239.760, 159.960], ["M9", 239.760, 161.560], ["M9", 239.760, 163.160], ["M9", 239.760, 164.760], ["M9", 239.760, 166.360], ["M9", 239.760, 167.960], ["M9", 239.760, 169.560], ["M9", 239.760, 171.160], ["M9", 239.760, 172.760],
  # bump at (284.896, 165.560)
  ["M9", 290.960, 158.360], ["M9", 290.960, 159.960], ["M9", 290.960, 161.560], ["M9", 290.960, 163.160], ["M9", 290.960, 164.760], ["M9", 290.960, 166.360], ["M9", 290.960, 167.960], ["M9", 290.960, 169.560], ["M9", 290.960, 171.160], ["M9", 290.960, 172.760],
  # bump at (34.896, 215.560)
  ["M9", 34.960, 208.360], ["M9", 34.960, 209.960], ["M9", 34.960, 211.560], ["M9", 34.960, 213.160], ["M9", 34.960, 214.760], ["M9", 34.960, 216.360], ["M9", 34.960, 217.960], ["M9", 34.960, 219.560], ["M9", 34.960, 221.160], ["M9", 34.960, 222.760],
  # bump at (84.896, 215.560)
  ["M9", 86.160, 208.360], ["M9", 86.160, 209.960], ["M9", 86.160, 211.560], ["M9", 86.160, 213.160], ["M9", 86.160, 214.760], ["M9", 86.160, 216.360], ["M9", 86.160, 217.960], ["M9", 86.160, 219.560], ["M9", 86.160, 221.160], ["M9", 86.160, 222.760],
  # bump at (134.896, 215.560)
  ["M9", 137.360, 208.360], ["M9", 137.360, 209.960], ["M9", 137.360, 211.560], ["M9", 137.360, 213.160], ["M9", 137.360, 214.760], ["M9", 137.360, 216.360], ["M9", 137.360, 217.960], ["M9", 137.360, 219.560], ["M9", 137.360, 221.160], ["M9", 137.360, 222.760],
  # bump at (184.896, 215.560)
  ["M9", 188.560, 208.360], ["M9", 188.560, 209.960], ["M9", 188.560, 211.560], ["M9", 188.560, 213.160], ["M9", 188.560, 214.760], ["M9", 188.560, 216.360], ["M9", 188.560, 217.960], ["M9", 188.560, 219.560], ["M9", 188.560, 221.160], ["M9", 188.560, 222.760],
  # bump at (234.896, 215.560)
  ["M9", 239.760, 208.360], ["M9", 239.760, 209.960], ["M9", 239.760, 211.560], ["M9", 239.760, 213.160], ["M9", 239.760, 214.760], ["M9", 239.760, 216.360], ["M9", 239.760, 217.960], ["M9", 239.760, 219.560], ["M9", 239.760, 221.160], ["M9", 239.760, 222.760],
  # bump at (284.896, 215.560)
  ["M9", 290.960, 208.360], ["M9", 290.960, 209.960], ["M9", 290.960, 211.560], ["M9", 290.960, 213.160], ["M9", 290.960, 214.760], ["M9", 290.960, 216.360], ["M9", 290.960, 217.960], ["M9", 290.960, 219.560], ["M9", 290.960, 221.160], ["M9", 290.960, 222.760],
]
sources.VSS = [
  # bump at (9.896, 40.560)
  ["M9", 6.160, 33.360], ["M9", 6.160, 34.960], ["M9", 6.160, 36.560], ["M9", 6.160, 38.160], ["M9", 6.160, 39.760], ["M9", 6.160, 41.360], ["M9", 6.160, 42.960], ["M9", 6.160, 44.560], ["M9", 6.160, 46.160], ["M9", 6.160, 47.760],
  # bump at (59.896, 40.560)
  ["M9", 57.360, 33.360], ["M9", 57.360, 34.960], ["M9", 57.360, 36.560], ["M9", 57.360, 38.160], ["M9", 57.360, 39.760], ["M9", 57.360, 41.360], ["M9", 57.360, 42.960], ["M9", 57.360, 44.560], ["M9", 57.360, 46.160], ["M9", 57.360, 47.760],
  # bump at (109.896, 40.560)
  ["M9", 108.560, 33.360], ["M9", 108.560, 34.960], ["M9", 108.560, 36.560], ["M9", 108.560, 38.160], ["M9", 108.560, 39.760], ["M9", 108.560, 41.360], ["M9", 108.560, 42.960], ["M9", 108.560, 44.560], ["M9", 108.560, 46.160], ["M9", 108.560, 47.760],
  # bump at (159.896, 40.560)
  ["M9", 159.760, 33.360], ["M9", 159.760, 34.960], ["M9", 159.760, 36.560], ["M9", 159.760, 38.160], ["M9", 159.760, 39.760], ["M9", 159.760, 41.360], ["M9", 159.760, 42.960], ["M9", 159.760, 44.560], ["M9", 159.760, 46.160], ["M9", 159.760, 47.760],
  # bump at (209.896, 40.560)
  ["M9", 210.960, 33.360], ["M9", 210.960, 34.960], ["M9", 210.960, 36.560], ["M9", 210.960, 38.160], ["M9", 210.960, 39.760], ["M9", 210.960, 41.360], ["M9", 210.960, 42.960], ["M9", 210.960, 44.560], ["M9", 210.960, 46.160], ["M9", 210.960, 47.760],
  # bump at (259.896, 40.560)
  ["M9", 262.160, 33.360], ["M9", 262.160, 34.960], ["M9", 262.160, 36.560], ["M9", 262.160, 38.160], ["M9", 262.160, 39.760], ["M9", 262.160, 41.360], ["M9", 262.160, 42.960], ["M9", 262.160, 44.560], ["M9", 262.160, 46.160], ["M9", 262.160, 47.760],
  # bump at (309.896, 40.560)
  ["M9", 313.360, 33.360], ["M9", 313.360, 34.960], ["M9", 313.360, 36.560], ["M9", 313.360, 38.160], ["M9", 313.360, 39.760], ["M9", 313.360, 41.360], ["M9", 313.360, 42.960], ["M9", 313.360, 44.560], ["M9", 313.360, 46.160], ["M9", 313.360, 47.760],
  # bump at (359.896, 40.560)
  ["M9", 364.560, 33.360], ["M9", 364.560, 34.960], ["M9", 364.560, 36.560], ["M9", 364.560, 38.160], ["M9", 364.560, 39.760], ["M9", 364.560, 41.360], ["M9", 364.560, 42.960], ["M9", 364.560, 44.560], ["M9", 364.560, 46.160], ["M9", 364.560, 47.760],
  # bump at (9.896, 90.560)
  ["M9", 6.160, 83.360], ["M9", 6.160, 84.960], ["M9", 6.160, 86.560], ["M9", 6.160, 88.160], ["M9", 6.160, 89.760], ["M9", 6.160, 91.360], ["M9", 6.160, 92.960], ["M9", 6.160, 94.560], ["M9", 6.160, 96.160], ["M9", 6.160, 97.760],
  # bump at (59.896, 90.560)
  ["M9", 57.360, 83.360], ["M9", 57.360, 84.960], ["M9", 57.360, 86.560], ["M9", 57.360, 88.160], ["M9", 57.360, 89.760], ["M9", 57.360, 91.360], ["M9", 57.360, 92.960], ["M9", 57.360, 94.560], ["M9", 57.360, 96.160], ["M9", 57.360, 97.760],
  # bump at (109.896, 90.560)
  ["M9", 108.560, 83.360], ["M9", 108.560, 84.960], ["M9", 108.560, 86.560], ["M9", 108.560, 88.160], ["M9", 108.560, 89.760], ["M9", 108.560, 91.360], ["M9", 108.560, 92.960], ["M9", 108.560, 94.560], ["M9", 108.560, 96.160], ["M9", 108.560, 97.760],
  # bump at (159.896, 90.560)
  ["M9", 159.760, 83.360], ["M9", 159.760, 84.960], ["M9", 159.760, 86.560], ["M9", 159.760, 88.160], ["M9", 159.760, 89.760], ["M9", 159.760, 91.360], ["M9", 159.760, 92.960], ["M9", 159.760, 94.560], ["M9", 159.760, 96.160], ["M9", 159.760, 97.760],
  # bump at (209.896, 90.560)
  ["M9", 210.960, 83.360], ["M9", 210.960, 84.960], ["M9", 210.960, 86.560], ["M9", 210.960, 88.160], ["M9", 210.960, 89.760], ["M9", 210.960, 91.360], ["M9", 210.960, 92.960], ["M9", 210.960, 94.560], ["M9", 210.960, 96.160], ["M9", 210.960, 97.760],
  # bump at (259.896, 90.560)
  ["M9", 262.160, 83.360], ["M9", 262.160, 84.960], ["M9", 262.160, 86.560], ["M9", 262.160, 88.160], ["M9", 262.160, 89.760], ["M9", 262.160, 91.360], ["M9", 262.160, 92.960], ["M9", 262.160, 94.560], ["M9", 262.160, 96.160], ["M9", 262.160, 97.760],
  # bump at (309.896, 90.560)
  ["M9", 313.360, 83.360], ["M9", 313.360, 84.960], ["M9", 313.360, 86.560], ["M9", 313.360, 88.160], ["M9", 313.360, 89.760], ["M9", 313.360, 91.360], ["M9", 313.360, 92.960], ["M9", 313.360, 94.560], ["M9", 313.360, 96.160],
  # bump at (359.896, 90.560)
  ["M9", 364.560, 83.360], ["M9", 364.560, 84.960], ["M9", 364.560, 86.560], ["M9", 364.560, 88.160], ["M9", 364.560, 89.760], ["M9", 364.560, 91.360], ["M9", 364.560, 92.960], ["M9", 364.560, 94.560], ["M9", 364.560, 96.160],
  # bump at (9.896, 140.560)
  ["M9", 6.160, 133.360], ["M9", 6.160, 134.960], ["M9", 6.160, 136.560], ["M9", 6.160, 138.160], ["M9", 6.160, 139.760], ["M9", 6.160, 141.360], ["M9", 6.160, 142.960], ["M9", 6.160, 144.560], ["M9", 6.160, 146.160], ["M9", 6.160, 147.760],
  # bump at (59.896, 140.560)
  ["M9", 57.360, 133.360], ["M9", 57.360, 134.960], ["M9", 57.360, 136.560], ["M9", 57.360, 138.160], ["M9", 57.360, 139.760], ["M9", 57.360, 141.360], ["M9", 57.360, 142.960], ["M9", 57.360, 144.560], ["M9", 57.360, 146.160], ["M9", 57.360, 147.760],
  # bump at (109.896, 140.560)
  ["M9", 108.560, 133.360], ["M9", 108.560, 134.960], ["M9", 108.560, 136.560], ["M9", 108.560, 138.160], ["M9", 108.560, 139.760], ["M9", 108.560, 141.360], ["M9", 108.560, 142.960], ["M9", 108.560, 144.560], ["M9", 108.560, 146.160], ["M9", 108.560, 147.760],
  # bump at (159.896, 140.560)
  ["M9", 159.760, 133.360], ["M9", 159.760, 134.960], ["M9", 159.760, 136.560], ["M9", 159.760, 138.160], ["M9", 159.760, 139.760], ["M9", 159.760, 141.360], ["M9", 159.760, 142.960], ["M9", 159.760, 144.560], ["M9", 159.760, 146.160], ["M9", 159.760, 147.760],
  # bump at (209.896, 140.560)
  ["M9", 210.960, 133.360], ["M9", 210.960, 134.960], ["M9", 210.960, 136.560], ["M9", 210.960, 138.160], ["M9", 210.960, 139.760], ["M9", 210.960, 141.360], ["M9", 210.960, 142.960], ["M9", 210.960, 144.560], ["M9", 210.960, 146.160], ["M9", 210.960, 147.760],
  # bump at (259.896, 140.560)
  ["M9", 262.160, 133.360], ["M9", 262.160, 134.960], ["M9", 262.160, 136.560], ["M9", 262.160, 138.160], ["M9", 262.160, 139.760], ["M9", 262.160, 141.360], ["M9", 262.160, 142.960], ["M9", 262.160, 144.560], ["M9", 262.160, 146.160], ["M9", 262.160, 147.760],
  # bump at (9.896, 190.560)
  ["M9", 6.160, 183.360], ["M9", 6.160, 184.960], ["M9", 6.160, 186.560], ["M9", 6.160, 188.160], ["M9", 6.160, 189.760], ["M9", 6.160, 191.360], ["M9", 6.160, 192.960], ["M9", 6.160, 194.560], ["M9", 6.160, 196.160], ["M9", 6.160, 197.760],
  # bump at (59.896, 190.560)
  ["M9", 57.360, 183.360], ["M9", 57.360, 184.960], ["M9", 57.360, 186.560], ["M9", 57.360, 188.160], ["M9", 57.360, 189.760], ["M9", 57.360, 191.360], ["M9", 57.360, 192.960], ["M9", 57.360, 194.560], ["M9", 57.360, 196.160], ["M9", 57.360, 197.760],
  # bump at (109.896, 190.560)
  ["M9", 108.560, 183.360], ["M9", 108.560, 184.960], ["M9", 108.560, 186.560], ["M9", 108.560, 188.160], ["M9", 108.560, 189.760], ["M9", 108.560, 191.360], ["M9", 108.560, 192.960], ["M9", 108.560, 194.560], ["M9", 108.560, 196.160], ["M9", 108.560, 197.760],
  # bump at (159.896, 190.560)
  ["M9", 159.760, 183.360], ["M9", 159.760, 184.960], ["M9", 159.760, 186.560], ["M9", 159.760, 188.160], ["M9", 159.760, 189.760], ["M9", 159.760, 191.360], ["M9", 159.760, 192.960], ["M9", 159.760, 194.560], ["M9", 159.760, 196.160], ["M9", 159.760, 197.760],
  # bump at (209.896, 190.560)
  ["M9", 210.960, 183.360], ["M9", 210.960, 184.960], ["M9", 210.960, 186.560], ["M9", 210.960, 188.160], ["M9", 210.960, 189.760], ["M9", 210.960, 191.360], ["M9", 210.960, 192.960], ["M9", 210.960, 194.560], ["M9", 210.960, 196.160], ["M9", 210.960, 197.760],
  # bump at (259.896, 190.560)
  ["M9", 262.160, 183.360], ["M9", 262.160, 184.960], ["M9", 262.160, 186.560], ["M9", 262.160, 188.160], ["M9", 262.160, 189.760], ["M9", 262.160, 191.360], ["M9", 262.160, 192.960], ["M9", 262.160, 194.560], ["M9", 262.160, 196.160], ["M9", 262.160, 197.760],
]
