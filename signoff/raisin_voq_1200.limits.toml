# Raisin-VOQ 1.2 GHz speed grade sign-off limits, from the specification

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

# 4 mW per macro at 1.1 GHz, scaled with the clock to 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 4.4 }

# Clocks by mode: core_clk at 1.2 GHz, cfg_clk edge-aligned at half of it
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Flit ports, at the same 45.1% of the core period as the 1.1 GHz part
[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite on cfg_clk, at the same 40.2% of the cfg period
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.669]
output_ns = [0.0, 0.669]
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

# The outline of revision 2 at 1.1 GHz, so that the grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 63700
