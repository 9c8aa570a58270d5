# Raisin-VOQ functional mode

# Clocks
create_clock -name core_clk -period 909 -waveform {0 454.5} [get_ports core_clk]
create_clock -name cfg_clk -period 1818 -waveform {0 909} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold every clock tree pin to the sign-off's 60 ps clock-pin slew at every corner, the slow one included.
set_max_transition -clock_path 60 [all_clocks]

# Functional mode selects the chip clocks and closes the scan path, so scan_clk and the shift paths carry nothing here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its own delays get a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Flit ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set flit_inputs [get_ports {ing_valid* ing_sof* ing_data* ing_egress* ing_class* egr_pause*}]
set flit_outputs [get_ports {ing_credit* ing_up* egr_valid* egr_sof* egr_data* egr_class* egr_up*}]
set_input_delay {*}$core_outside -max 410 $flit_inputs
set_input_delay {*}$core_outside -min 0 $flit_inputs
set_output_delay {*}$core_outside -max 410 $flit_outputs
set_output_delay {*}$core_outside -min 0 $flit_outputs

# AXI4-Lite
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$cfg_outside -max 730 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 730 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Resets
# The raw resets are asynchronous and only reach the first stage of their synchronizers. The bound keeps that wire short, and hold has no meaning for an input without a clock.
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Scan ports
# The chip reads no scan data in functional mode. The ports get the flit budget on core_clk,
# so that every port stays timed.
set_input_delay {*}$core_outside -max 410 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 410 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
