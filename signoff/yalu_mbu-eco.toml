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
# files. test=small_rate, the sustained workload with the bit set, runs outside these
# benches as the project check make check-small-rate, which reads its figure, so that
# coverage and mutants judge the other runs.

[[extra_bench]]
top = "yalu_mbu_tb"
files = ["build/eco/src/model/yalu_model.sv", "build/eco/src/tb/yalu_mbu_tb.sv"]
plusargs = ["+test=age_phase", "+test=idle_count"]

[[extra_bench]]
top = "yalu_mbu_tb"
files = ["build/eco/src/model/yalu_model.sv", "build/eco/src/tb/yalu_mbu_tb.sv"]
plusargs = ["+test=small_seal", "+test=small_fill", "+test=small_traffic", "+test=small_reg_reset",
            "+test=small_core_reset"]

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
# generated by scripts/power_sources.py --die 369.792 231.12 --keepout 311.904 99.36
sources.VDD = [
  # bump at (34.896, 15.560)
  ["M9", 35.360, 8.560], ["M9", 35.360, 10.560], ["M9", 35.360, 12.560], ["M9", 35.360, 14.560], ["M9", 35.360, 16.560], ["M9", 35.360, 18.560], ["M9", 35.360, 20.560], ["M9", 35.360, 22.560],
  # bump at (84.896, 15.560)
  ["M9", 86.560, 8.560], ["M9", 86.560, 10.560], ["M9", 86.560, 12.560], ["M9", 86.560, 14.560], ["M9", 86.560, 16.560], ["M9", 86.560, 18.560], ["M9", 86.560, 20.560], ["M9", 86.560, 22.560],
  # bump at (134.896, 15.560)
  ["M9", 137.760, 8.560], ["M9", 137.760, 10.560], ["M9", 137.760, 12.560], ["M9", 137.760, 14.560], ["M9", 137.760, 16.560], ["M9", 137.760, 18.560], ["M9", 137.760, 20.560], ["M9", 137.760, 22.560],
  # bump at (184.896, 15.560)
  ["M9", 176.160, 8.560], ["M9", 176.160, 10.560], ["M9", 176.160, 12.560], ["M9", 176.160, 14.560], ["M9", 176.160, 16.560], ["M9", 176.160, 18.560], ["M9", 176.160, 20.560], ["M9", 176.160, 22.560],
  # bump at (184.896, 15.560)
  ["M9", 188.960, 8.560], ["M9", 188.960, 10.560], ["M9", 188.960, 12.560], ["M9", 188.960, 14.560], ["M9", 188.960, 16.560], ["M9", 188.960, 18.560], ["M9", 188.960, 20.560], ["M9", 188.960, 22.560],
  # bump at (234.896, 15.560)
  ["M9", 227.360, 8.560], ["M9", 227.360, 10.560], ["M9", 227.360, 12.560], ["M9", 227.360, 14.560], ["M9", 227.360, 16.560], ["M9", 227.360, 18.560], ["M9", 227.360, 20.560], ["M9", 227.360, 22.560],
  # bump at (234.896, 15.560)
  ["M9", 240.160, 8.560], ["M9", 240.160, 10.560], ["M9", 240.160, 12.560], ["M9", 240.160, 14.560], ["M9", 240.160, 16.560], ["M9", 240.160, 18.560], ["M9", 240.160, 20.560], ["M9", 240.160, 22.560],
  # bump at (284.896, 15.560)
  ["M9", 278.560, 8.560], ["M9", 278.560, 10.560], ["M9", 278.560, 12.560], ["M9", 278.560, 14.560], ["M9", 278.560, 16.560], ["M9", 278.560, 18.560], ["M9", 278.560, 20.560], ["M9", 278.560, 22.560],
  # bump at (284.896, 15.560)
  ["M9", 291.360, 8.560], ["M9", 291.360, 10.560], ["M9", 291.360, 12.560], ["M9", 291.360, 14.560], ["M9", 291.360, 16.560], ["M9", 291.360, 18.560], ["M9", 291.360, 20.560], ["M9", 291.360, 22.560],
  # bump at (334.896, 15.560)
  ["M9", 329.760, 8.560], ["M9", 329.760, 10.560], ["M9", 329.760, 12.560], ["M9", 329.760, 14.560], ["M9", 329.760, 16.560], ["M9", 329.760, 18.560], ["M9", 329.760, 20.560], ["M9", 329.760, 22.560],
  # bump at (334.896, 15.560)
  ["M9", 342.560, 8.560], ["M9", 342.560, 10.560], ["M9", 342.560, 12.560], ["M9", 342.560, 14.560], ["M9", 342.560, 16.560], ["M9", 342.560, 18.560], ["M9", 342.560, 20.560], ["M9", 342.560, 22.560],
  # bump at (34.896, 65.560)
  ["M9", 35.360, 58.560], ["M9", 35.360, 60.560], ["M9", 35.360, 62.560], ["M9", 35.360, 64.560], ["M9", 35.360, 66.560], ["M9", 35.360, 68.560], ["M9", 35.360, 70.560], ["M9", 35.360, 72.560],
  # bump at (84.896, 65.560)
  ["M9", 86.560, 58.560], ["M9", 86.560, 60.560], ["M9", 86.560, 62.560], ["M9", 86.560, 64.560], ["M9", 86.560, 66.560], ["M9", 86.560, 68.560], ["M9", 86.560, 70.560], ["M9", 86.560, 72.560],
  # bump at (134.896, 65.560)
  ["M9", 137.760, 58.560], ["M9", 137.760, 60.560], ["M9", 137.760, 62.560], ["M9", 137.760, 64.560], ["M9", 137.760, 66.560], ["M9", 137.760, 68.560], ["M9", 137.760, 70.560], ["M9", 137.760, 72.560],
  # bump at (184.896, 65.560)
  ["M9", 176.160, 58.560], ["M9", 176.160, 60.560], ["M9", 176.160, 62.560], ["M9", 176.160, 64.560], ["M9", 176.160, 66.560], ["M9", 176.160, 68.560], ["M9", 176.160, 70.560], ["M9", 176.160, 72.560],
  # bump at (184.896, 65.560)
  ["M9", 188.960, 58.560], ["M9", 188.960, 60.560], ["M9", 188.960, 62.560], ["M9", 188.960, 64.560], ["M9", 188.960, 66.560], ["M9", 188.960, 68.560], ["M9", 188.960, 70.560], ["M9", 188.960, 72.560],
  # bump at (234.896, 65.560)
  ["M9", 227.360, 58.560], ["M9", 227.360, 60.560], ["M9", 227.360, 62.560], ["M9", 227.360, 64.560], ["M9", 227.360, 66.560], ["M9", 227.360, 68.560], ["M9", 227.360, 70.560], ["M9", 227.360, 72.560],
  # bump at (234.896, 65.560)
  ["M9", 240.160, 58.560], ["M9", 240.160, 60.560], ["M9", 240.160, 62.560], ["M9", 240.160, 64.560], ["M9", 240.160, 66.560], ["M9", 240.160, 68.560], ["M9", 240.160, 70.560], ["M9", 240.160, 72.560],
  # bump at (284.896, 65.560)
  ["M9", 278.560, 58.560], ["M9", 278.560, 60.560], ["M9", 278.560, 62.560], ["M9", 278.560, 64.560], ["M9", 278.560, 66.560], ["M9", 278.560, 68.560], ["M9", 278.560, 70.560], ["M9", 278.560, 72.560],
  # bump at (284.896, 65.560)
  ["M9", 291.360, 58.560], ["M9", 291.360, 60.560], ["M9", 291.360, 62.560], ["M9", 291.360, 64.560], ["M9", 291.360, 66.560], ["M9", 291.360, 68.560], ["M9", 291.360, 70.560], ["M9", 291.360, 72.560],
  # bump at (334.896, 65.560)
  ["M9", 329.760, 58.560], ["M9", 329.760, 60.560], ["M9", 329.760, 62.560], ["M9", 329.760, 64.560], ["M9", 329.760, 66.560], ["M9", 329.760, 68.560], ["M9", 329.760, 70.560], ["M9", 329.760, 72.560],
  # bump at (334.896, 65.560)
  ["M9", 342.560, 58.560], ["M9", 342.560, 60.560], ["M9", 342.560, 62.560], ["M9", 342.560, 64.560], ["M9", 342.560, 66.560], ["M9", 342.560, 68.560], ["M9", 342.560, 70.560], ["M9", 342.560, 72.560],
  # bump at (34.896, 115.560)
  ["M9", 35.360, 108.560], ["M9", 35.360, 110.560], ["M9", 35.360, 112.560], ["M9", 35.360, 114.560], ["M9", 35.360, 116.560], ["M9", 35.360, 118.560], ["M9", 35.360, 120.560], ["M9", 35.360, 122.560],
  # bump at (84.896, 115.560)
  ["M9", 86.560, 108.560], ["M9", 86.560, 110.560], ["M9", 86.560, 112.560], ["M9", 86.560, 114.560], ["M9", 86.560, 116.560], ["M9", 86.560, 118.560], ["M9", 86.560, 120.560], ["M9", 86.560, 122.560],
  # bump at (134.896, 115.560)
  ["M9", 137.760, 108.560], ["M9", 137.760, 110.560], ["M9", 137.760, 112.560], ["M9", 137.760, 114.560], ["M9", 137.760, 116.560], ["M9", 137.760, 118.560], ["M9", 137.760, 120.560], ["M9", 137.760, 122.560],
  # bump at (184.896, 115.560)
  ["M9", 176.160, 108.560], ["M9", 176.160, 110.560], ["M9", 176.160, 112.560], ["M9", 176.160, 114.560], ["M9", 176.160, 116.560], ["M9", 176.160, 118.560], ["M9", 176.160, 120.560], ["M9", 176.160, 122.560],
  # bump at (184.896, 115.560)
  ["M9", 188.960, 108.560], ["M9", 188.960, 110.560], ["M9", 188.960, 112.560], ["M9", 188.960, 114.560], ["M9", 188.960, 116.560], ["M9", 188.960, 118.560], ["M9", 188.960, 120.560], ["M9", 188.960, 122.560],
  # bump at (234.896, 115.560)
  ["M9", 227.360, 108.560], ["M9", 227.360, 110.560], ["M9", 227.360, 112.560], ["M9", 227.360, 114.560], ["M9", 227.360, 116.560], ["M9", 227.360, 118.560], ["M9", 227.360, 120.560], ["M9", 227.360, 122.560],
  # bump at (234.896, 115.560)
  ["M9", 240.160, 108.560], ["M9", 240.160, 110.560], ["M9", 240.160, 112.560], ["M9", 240.160, 114.560], ["M9", 240.160, 116.560], ["M9", 240.160, 118.560], ["M9", 240.160, 120.560], ["M9", 240.160, 122.560],
  # bump at (284.896, 115.560)
  ["M9", 278.560, 108.560], ["M9", 278.560, 110.560], ["M9", 278.560, 112.560], ["M9", 278.560, 114.560], ["M9", 278.560, 116.560], ["M9", 278.560, 118.560], ["M9", 278.560, 120.560], ["M9", 278.560, 122.560],
  # bump at (284.896, 115.560)
  ["M9", 291.360, 108.560], ["M9", 291.360, 110.560], ["M9", 291.360, 112.560], ["M9", 291.360, 114.560], ["M9", 291.360, 116.560], ["M9", 291.360, 118.560], ["M9", 291.360, 120.560], ["M9", 291.360, 122.560],
  # bump at (34.896, 165.560)
  ["M9", 35.360, 158.560], ["M9", 35.360, 160.560], ["M9", 35.360, 162.560], ["M9", 35.360, 164.560], ["M9", 35.360, 166.560], ["M9", 35.360, 168.560], ["M9", 35.360, 170.560], ["M9", 35.360, 172.560],
  # bump at (84.896, 165.560)
  ["M9", 86.560, 158.560], ["M9", 86.560, 160.560], ["M9", 86.560, 162.560], ["M9", 86.560, 164.560], ["M9", 86.560, 166.560], ["M9", 86.560, 168.560], ["M9", 86.560, 170.560], ["M9", 86.560, 172.560],
  # bump at (134.896, 165.560)
  ["M9", 137.760, 158.560], ["M9", 137.760, 160.560], ["M9", 137.760, 162.560], ["M9", 137.760, 164.560], ["M9", 137.760, 166.560], ["M9", 137.760, 168.560], ["M9", 137.760, 170.560], ["M9", 137.760, 172.560],
  # bump at (184.896, 165.560)
  ["M9", 176.160, 158.560], ["M9", 176.160, 160.560], ["M9", 176.160, 162.560], ["M9", 176.160, 164.560], ["M9", 176.160, 166.560], ["M9", 176.160, 168.560], ["M9", 176.160, 170.560], ["M9", 176.160, 172.560],
  # bump at (184.896, 165.560)
  ["M9", 188.960, 158.560], ["M9", 188.960, 160.560], ["M9", 188.960, 162.560], ["M9", 188.960, 164.560], ["M9", 188.960, 166.560], ["M9", 188.960, 168.560], ["M9", 188.960, 170.560], ["M9", 188.960, 172.560],
  # bump at (234.896, 165.560)
  ["M9", 227.360, 158.560], ["M9", 227.360, 160.560], ["M9", 227.360, 162.560], ["M9", 227.360, 164.560], ["M9", 227.360, 166.560], ["M9", 227.360, 168.560], ["M9", 227.360, 170.560], ["M9", 227.360, 172.560],
  # bump at (234.896, 165.560)
  ["M9", 240.160, 158.560], ["M9", 240.160, 160.560], ["M9", 240.160, 162.560], ["M9", 240.160, 164.560], ["M9", 240.160, 166.560], ["M9", 240.160, 168.560], ["M9", 240.160, 170.560], ["M9", 240.160, 172.560],
  # bump at (284.896, 165.560)
  ["M9", 278.560, 158.560], ["M9", 278.560, 160.560], ["M9", 278.560, 162.560], ["M9", 278.560, 164.560], ["M9", 278.560, 166.560], ["M9", 278.560, 168.560], ["M9", 278.560, 170.560], ["M9", 278.560, 172.560],
  # bump at (284.896, 165.560)
  ["M9", 291.360, 158.560], ["M9", 291.360, 160.560], ["M9", 291.360, 162.560], ["M9", 291.360, 164.560], ["M9", 291.360, 166.560], ["M9", 291.360, 168.560], ["M9", 291.360, 170.560], ["M9", 291.360, 172.560],
  # bump at (34.896, 215.560)
  ["M9", 35.360, 208.560], ["M9", 35.360, 210.560], ["M9", 35.360, 212.560], ["M9", 35.360, 214.560], ["M9", 35.360, 216.560], ["M9", 35.360, 218.560], ["M9", 35.360, 220.560], ["M9", 35.360, 222.560],
  # bump at (84.896, 215.560)
  ["M9", 86.560, 208.560], ["M9", 86.560, 210.560], ["M9", 86.560, 212.560], ["M9", 86.560, 214.560], ["M9", 86.560, 216.560], ["M9", 86.560, 218.560], ["M9", 86.560, 220.560], ["M9", 86.560, 222.560],
  # bump at (134.896, 215.560)
  ["M9", 137.760, 208.560], ["M9", 137.760, 210.560], ["M9", 137.760, 212.560], ["M9", 137.760, 214.560], ["M9", 137.760, 216.560], ["M9", 137.760, 218.560], ["M9", 137.760, 220.560], ["M9", 137.760, 222.560],
  # bump at (184.896, 215.560)
  ["M9", 176.160, 208.560], ["M9", 176.160, 210.560], ["M9", 176.160, 212.560], ["M9", 176.160, 214.560], ["M9", 176.160, 216.560], ["M9", 176.160, 218.560], ["M9", 176.160, 220.560], ["M9", 176.160, 222.560],
  # bump at (184.896, 215.560)
  ["M9", 188.960, 208.560], ["M9", 188.960, 210.560], ["M9", 188.960, 212.560], ["M9", 188.960, 214.560], ["M9", 188.960, 216.560], ["M9", 188.960, 218.560], ["M9", 188.960, 220.560], ["M9", 188.960, 222.560],
  # bump at (234.896, 215.560)
  ["M9", 227.360, 208.560], ["M9", 227.360, 210.560], ["M9", 227.360, 212.560], ["M9", 227.360, 214.560], ["M9", 227.360, 216.560], ["M9", 227.360, 218.560], ["M9", 227.360, 220.560], ["M9", 227.360, 222.560],
  # bump at (234.896, 215.560)
  ["M9", 240.160, 208.560], ["M9", 240.160, 210.560], ["M9", 240.160, 212.560], ["M9", 240.160, 214.560], ["M9", 240.160, 216.560], ["M9", 240.160, 218.560], ["M9", 240.160, 220.560], ["M9", 240.160, 222.560],
  # bump at (284.896, 215.560)
  ["M9", 278.560, 208.560], ["M9", 278.560, 210.560], ["M9", 278.560, 212.560], ["M9", 278.560, 214.560], ["M9", 278.560, 216.560], ["M9", 278.560, 218.560], ["M9", 278.560, 220.560], ["M9", 278.560, 222.560],
  # bump at (284.896, 215.560)
  ["M9", 291.360, 208.560], ["M9", 291.360, 210.560], ["M9", 291.360, 212.560], ["M9", 291.360, 214.560], ["M9", 291.360, 216.560], ["M9", 291.360, 218.560], ["M9", 291.360, 220.560], ["M9", 291.360, 222.560],
]
sources.VSS = [
  # bump at (9.896, 40.560)
  ["M9", 6.160, 33.560], ["M9", 6.160, 35.560], ["M9", 6.160, 37.560], ["M9", 6.160, 39.560], ["M9", 6.160, 41.560], ["M9", 6.160, 43.560], ["M9", 6.160, 45.560], ["M9", 6.160, 47.560],
  # bump at (59.896, 40.560)
  ["M9", 57.360, 33.560], ["M9", 57.360, 35.560], ["M9", 57.360, 37.560], ["M9", 57.360, 39.560], ["M9", 57.360, 41.560], ["M9", 57.360, 43.560], ["M9", 57.360, 45.560], ["M9", 57.360, 47.560],
  # bump at (109.896, 40.560)
  ["M9", 108.560, 33.560], ["M9", 108.560, 35.560], ["M9", 108.560, 37.560], ["M9", 108.560, 39.560], ["M9", 108.560, 41.560], ["M9", 108.560, 43.560], ["M9", 108.560, 45.560], ["M9", 108.560, 47.560],
  # bump at (159.896, 40.560)
  ["M9", 159.760, 33.560], ["M9", 159.760, 35.560], ["M9", 159.760, 37.560], ["M9", 159.760, 39.560], ["M9", 159.760, 41.560], ["M9", 159.760, 43.560], ["M9", 159.760, 45.560], ["M9", 159.760, 47.560],
  # bump at (209.896, 40.560)
  ["M9", 210.960, 33.560], ["M9", 210.960, 35.560], ["M9", 210.960, 37.560], ["M9", 210.960, 39.560], ["M9", 210.960, 41.560], ["M9", 210.960, 43.560], ["M9", 210.960, 45.560], ["M9", 210.960, 47.560],
  # bump at (259.896, 40.560)
  ["M9", 262.160, 33.560], ["M9", 262.160, 35.560], ["M9", 262.160, 37.560], ["M9", 262.160, 39.560], ["M9", 262.160, 41.560], ["M9", 262.160, 43.560], ["M9", 262.160, 45.560], ["M9", 262.160, 47.560],
  # bump at (309.896, 40.560)
  ["M9", 313.360, 33.560], ["M9", 313.360, 35.560], ["M9", 313.360, 37.560], ["M9", 313.360, 39.560], ["M9", 313.360, 41.560], ["M9", 313.360, 43.560], ["M9", 313.360, 45.560], ["M9", 313.360, 47.560],
  # bump at (359.896, 40.560)
  ["M9", 351.760, 33.560], ["M9", 351.760, 35.560], ["M9", 351.760, 37.560], ["M9", 351.760, 39.560], ["M9", 351.760, 41.560], ["M9", 351.760, 43.560], ["M9", 351.760, 45.560], ["M9", 351.760, 47.560],
  # bump at (359.896, 40.560)
  ["M9", 364.560, 33.560], ["M9", 364.560, 35.560], ["M9", 364.560, 37.560], ["M9", 364.560, 39.560], ["M9", 364.560, 41.560], ["M9", 364.560, 43.560], ["M9", 364.560, 45.560], ["M9", 364.560, 47.560],
  # bump at (9.896, 90.560)
  ["M9", 6.160, 83.560], ["M9", 6.160, 85.560], ["M9", 6.160, 87.560], ["M9", 6.160, 89.560], ["M9", 6.160, 91.560], ["M9", 6.160, 93.560], ["M9", 6.160, 95.560], ["M9", 6.160, 97.560],
  # bump at (59.896, 90.560)
  ["M9", 57.360, 83.560], ["M9", 57.360, 85.560], ["M9", 57.360, 87.560], ["M9", 57.360, 89.560], ["M9", 57.360, 91.560], ["M9", 57.360, 93.560], ["M9", 57.360, 95.560], ["M9", 57.360, 97.560],
  # bump at (109.896, 90.560)
  ["M9", 108.560, 83.560], ["M9", 108.560, 85.560], ["M9", 108.560, 87.560], ["M9", 108.560, 89.560], ["M9", 108.560, 91.560], ["M9", 108.560, 93.560], ["M9", 108.560, 95.560], ["M9", 108.560, 97.560],
  # bump at (159.896, 90.560)
  ["M9", 159.760, 83.560], ["M9", 159.760, 85.560], ["M9", 159.760, 87.560], ["M9", 159.760, 89.560], ["M9", 159.760, 91.560], ["M9", 159.760, 93.560], ["M9", 159.760, 95.560], ["M9", 159.760, 97.560],
  # bump at (209.896, 90.560)
  ["M9", 210.960, 83.560], ["M9", 210.960, 85.560], ["M9", 210.960, 87.560], ["M9", 210.960, 89.560], ["M9", 210.960, 91.560], ["M9", 210.960, 93.560], ["M9", 210.960, 95.560], ["M9", 210.960, 97.560],
  # bump at (259.896, 90.560)
  ["M9", 262.160, 83.560], ["M9", 262.160, 85.560], ["M9", 262.160, 87.560], ["M9", 262.160, 89.560], ["M9", 262.160, 91.560], ["M9", 262.160, 93.560], ["M9", 262.160, 95.560], ["M9", 262.160, 97.560],
  # bump at (309.896, 90.560)
  ["M9", 313.360, 83.560], ["M9", 313.360, 85.560], ["M9", 313.360, 87.560], ["M9", 313.360, 89.560], ["M9", 313.360, 91.560], ["M9", 313.360, 93.560], ["M9", 313.360, 95.560],
  # bump at (359.896, 90.560)
  ["M9", 351.760, 83.560], ["M9", 351.760, 85.560], ["M9", 351.760, 87.560], ["M9", 351.760, 89.560], ["M9", 351.760, 91.560], ["M9", 351.760, 93.560], ["M9", 351.760, 95.560],
  # bump at (359.896, 90.560)
  ["M9", 364.560, 83.560], ["M9", 364.560, 85.560], ["M9", 364.560, 87.560], ["M9", 364.560, 89.560], ["M9", 364.560, 91.560], ["M9", 364.560, 93.560], ["M9", 364.560, 95.560],
  # bump at (9.896, 140.560)
  ["M9", 6.160, 133.560], ["M9", 6.160, 135.560], ["M9", 6.160, 137.560], ["M9", 6.160, 139.560], ["M9", 6.160, 141.560], ["M9", 6.160, 143.560], ["M9", 6.160, 145.560], ["M9", 6.160, 147.560],
  # bump at (59.896, 140.560)
  ["M9", 57.360, 133.560], ["M9", 57.360, 135.560], ["M9", 57.360, 137.560], ["M9", 57.360, 139.560], ["M9", 57.360, 141.560], ["M9", 57.360, 143.560], ["M9", 57.360, 145.560], ["M9", 57.360, 147.560],
  # bump at (109.896, 140.560)
  ["M9", 108.560, 133.560], ["M9", 108.560, 135.560], ["M9", 108.560, 137.560], ["M9", 108.560, 139.560], ["M9", 108.560, 141.560], ["M9", 108.560, 143.560], ["M9", 108.560, 145.560], ["M9", 108.560, 147.560],
  # bump at (159.896, 140.560)
  ["M9", 159.760, 133.560], ["M9", 159.760, 135.560], ["M9", 159.760, 137.560], ["M9", 159.760, 139.560], ["M9", 159.760, 141.560], ["M9", 159.760, 143.560], ["M9", 159.760, 145.560], ["M9", 159.760, 147.560],
  # bump at (209.896, 140.560)
  ["M9", 210.960, 133.560], ["M9", 210.960, 135.560], ["M9", 210.960, 137.560], ["M9", 210.960, 139.560], ["M9", 210.960, 141.560], ["M9", 210.960, 143.560], ["M9", 210.960, 145.560], ["M9", 210.960, 147.560],
  # bump at (259.896, 140.560)
  ["M9", 262.160, 133.560], ["M9", 262.160, 135.560], ["M9", 262.160, 137.560], ["M9", 262.160, 139.560], ["M9", 262.160, 141.560], ["M9", 262.160, 143.560], ["M9", 262.160, 145.560], ["M9", 262.160, 147.560],
  # bump at (9.896, 190.560)
  ["M9", 6.160, 183.560], ["M9", 6.160, 185.560], ["M9", 6.160, 187.560], ["M9", 6.160, 189.560], ["M9", 6.160, 191.560], ["M9", 6.160, 193.560], ["M9", 6.160, 195.560], ["M9", 6.160, 197.560],
  # bump at (59.896, 190.560)
  ["M9", 57.360, 183.560], ["M9", 57.360, 185.560], ["M9", 57.360, 187.560], ["M9", 57.360, 189.560], ["M9", 57.360, 191.560], ["M9", 57.360, 193.560], ["M9", 57.360, 195.560], ["M9", 57.360, 197.560],
  # bump at (109.896, 190.560)
  ["M9", 108.560, 183.560], ["M9", 108.560, 185.560], ["M9", 108.560, 187.560], ["M9", 108.560, 189.560], ["M9", 108.560, 191.560], ["M9", 108.560, 193.560], ["M9", 108.560, 195.560], ["M9", 108.560, 197.560],
  # bump at (159.896, 190.560)
  ["M9", 159.760, 183.560], ["M9", 159.760, 185.560], ["M9", 159.760, 187.560], ["M9", 159.760, 189.560], ["M9", 159.760, 191.560], ["M9", 159.760, 193.560], ["M9", 159.760, 195.560], ["M9", 159.760, 197.560],
  # bump at (209.896, 190.560)
  ["M9", 210.960, 183.560], ["M9", 210.960, 185.560], ["M9", 210.960, 187.560], ["M9", 210.960, 189.560], ["M9", 210.960, 191.560], ["M9", 210.960, 193.560], ["M9", 210.960, 195.560], ["M9", 210.960, 197.560],
  # bump at (259.896, 190.560)
  ["M9", 262.160, 183.560], ["M9", 262.160, 185.560], ["M9", 262.160, 187.560], ["M9", 262.160, 189.560], ["M9", 262.160, 191.560], ["M9", 262.160, 193.560], ["M9", 262.160, 195.560], ["M9", 262.160, 197.560],
]
