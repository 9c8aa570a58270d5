# Routing and fill of the 1.2 GHz grade's timing ECO

source flow/common.tcl
source flow/clocks.tcl
source flow/rev2_common.tcl
set ::env(SDC_FILE) $::env(GRADE_SDC)
read_corners
read_db $::env(RESULTS_DIR)/eco.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the nets of the new and resized cells
set list [open $::env(RESULTS_DIR)/changed_nets.txt]
set changed [split [string trim [read $list]] \n]
close $list
global_route -start_incremental
route_changed_nets $changed grade_finish
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grade_antenna.rpt]
puts "Antenna violations after the ECO route: $antennas"

# Write the netlist before the fillers, which have no function
write_verilog $::env(RESULTS_DIR)/final.v

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies

# Check the routes
drt::check_drc -output_file $::env(REPORTS_DIR)/grade_drc_check.rpt
set drc_report [open $::env(REPORTS_DIR)/grade_drc_check.rpt]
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
report_clock_tree $::env(REPORTS_DIR)/grade_finish_clock.rpt
report_layout grade_finish

# Report slew and load, the scan enable tree included
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grade_finish_electrical.rpt

file rename -force $::env(RESULTS_DIR)/final.def.new $::env(RESULTS_DIR)/final.def
file rename -force $::env(RESULTS_DIR)/final.odb.new $::env(RESULTS_DIR)/final.odb
