# Raisin-VOQ 1.2 GHz speed grade sign-off configuration

# The grade is a timing ECO of revision 2's routed layout, with the grade's limits. Its RTL
# and bench are revision 2's patched copy under build/rev2, and its design description
# carries the grade's clock periods.
include = "signoff/raisin_voq_1200.limits.toml"
design = "build/g1200/design.json"
patience = 3

[files]
synth = "build/rev2/synth.v"
def = "build/g1200/final.def"
gds = "build/g1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode carry no chain data and keep the flit budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Functional ports while the chains shift are held by the test controller
[[timing.port]]
name = ["ing_*", "egr_*", "s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register access is by whole 32-bit words, and no register holds more than 16 bits
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word addressing ignores the two low address bits, and the upper half-word of a write reaches no register"

# Every access completes, so both responses are always OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every address, reads of unused offsets return 0, so the response is always OKAY"

[[macro]]
name = "fakeram_256x128"
model = ["build/rev2/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the chip, each through its own two-stage reset synchronizer"

[power]
mode = "func"
workload = "test=workload"

# Revision 2's routed layout is the start. The ECO swaps logic cells to their SLVT twins in
# place and sizes or adds logic cells for hold, slew and load. It moves or removes no cell,
# and changes no register, clock tree cell, port or pin.
[frozen]
start = "build/rev2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the grade keeps revision 2's function, placement and clock tree, and changes only the speed of its logic"

# ECO size, from the grade's timing profile (specification, section Speed grade 1.2 GHz)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
