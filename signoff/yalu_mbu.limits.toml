kind = "block"
kit = "asap7"
cells = 104000          # ceiling, twice the planned 52,000

[limits]
ir_drop_pct = 3.0       # per rail

[routing]
top_layer = "M7"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5

# CLOCKS

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# PORTS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Tester budget in shift, 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT

[[goal]]
figure = "bench_updates_per_cycle"
min = 1.0

# OUTLINE
# Fixed at RTL freeze: 369.792 x 231.12 um, 48% starting utilization

[[goal]]
figure = "die_area_um2"
min = 85460.0
max = 85470.0
