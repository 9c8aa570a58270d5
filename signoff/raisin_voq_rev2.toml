# Raisin-VOQ revision 2 sign-off configuration

# Revision 2 is laid out from its own synthesis by revision 1's flow and settings, with its
# own limits: revision 1's, with the die goal of revision 2's RTL. Its RTL and bench are the
# patched copy that make writes under build/rev2.
include = "signoff/raisin_voq_rev2.limits.toml"
design = "build/rev2/design.json"
patience = 3

[files]
synth = "build/rev2/synth.v"
def = "build/rev2/final.def"
gds = "build/rev2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode carry no chain data and keep the flit budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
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
