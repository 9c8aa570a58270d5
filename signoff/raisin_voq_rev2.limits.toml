# Raisin-VOQ revision 2 sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 85,000 placed cells, because synthesis
# settings alone move the count by half.
cells = 170000

related_clocks = [["core_clk", "cfg_clk"]]

[limits]
derate_percent = 5
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Flit ports
[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan data in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Drive and load of every other port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained rate of one flit every 16 cycles at every port, each way
[[goal]]
figure = "bench_cycles_per_flit"
max = 16.0

# Uncontended first beat in to first beat out
[[goal]]
figure = "bench_latency_cycles"
max = 15

# Outline at a starting utilization of 63%, from the synthesized cells and
# macros of revision 2's RTL with its port repairs (core 252.1 x 243.0 um
# inside a 2.16 um margin, 63,424 um2), with the margin of revision 1's goal
[[goal]]
figure = "die_area_um2"
max = 63700
