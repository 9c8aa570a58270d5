# Revision 2 timing repair and fill of raisin_voq

source flow/common.tcl
source flow/clocks.tcl
source flow/rev2_common.tcl
read_corners
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the routed ECO on its extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
read_modes
report_corners $::env(REPORTS_DIR)/rev2_route_timing.rpt

# Repair hold and then setup with every cell of revision 1 held as it is, so that only the
# copied cells are sized and only new buffers are added. A resized register would move
# its clock pin off the held clock wire. The margins are revision 1's, which cover the
# difference to sign-off's extraction.
set masters [cell_masters]
global_route -start_incremental
hold_clock_tree
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco2_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint

# Repair slew and load, then read the constraints again. The copied nets come from
# synthesis unbuffered, and the margin covers their change from global to detailed routes.
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
repair_design -slew_margin $::env(REV2_SLEW_MARGIN)
read_modes

# Legalize the repair's cells with every other cell locked, and route their nets
set changed [place_new_cells $masters]
route_changed_nets $changed rev2_finish
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/rev2_antenna.rpt]
puts "Antenna violations after the ECO route: $antennas"

# Write the netlist before the fillers, which have no function
write_verilog $::env(RESULTS_DIR)/final.v

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies

# Check the routes
drt::check_drc -output_file $::env(REPORTS_DIR)/rev2_drc_check.rpt
set drc_report [open $::env(REPORTS_DIR)/rev2_drc_check.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "Router rule check: $markers violations"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb.new
write_def $::env(RESULTS_DIR)/final.def.new

# Time the extracted layout in both modes at both corners
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
read_modes
report_clock_tree $::env(REPORTS_DIR)/rev2_finish_clock.rpt
report_layout rev2_finish

# Report slew and load, the scan enable tree included
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/rev2_finish_electrical.rpt

file rename -force $::env(RESULTS_DIR)/final.def.new $::env(RESULTS_DIR)/final.def
file rename -force $::env(RESULTS_DIR)/final.odb.new $::env(RESULTS_DIR)/final.odb
