# Raisin-VOQ scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold every clock tree pin to the sign-off's 60 ps clock-pin slew at every corner, the slow one included.
set_max_transition -clock_path 60 [all_clocks]

# Shift mode passes scan_clk through both clock multiplexers and holds every regional gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
# The test controller holds the functional inputs and ignores the functional outputs while
# the chains shift. They get the scan budget, so that every port stays timed.
set functional_inputs [get_ports {ing_valid* ing_sof* ing_data* ing_egress* ing_class* egr_pause* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {ing_credit* ing_up* egr_valid* egr_sof* egr_data* egr_class* egr_up* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Resets
# The raw resets are asynchronous and only reach the first stage of their synchronizers. The bound keeps that wire short, and hold has no meaning for an input without a clock.
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
