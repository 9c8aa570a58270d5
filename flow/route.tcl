# Routing of raisin_voq

source flow/common.tcl
source flow/clocks.tcl
read_stage_corners cts 1
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
hook route_route

# Global route, and stop on overflow before any detailed routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
report_layout global_route

# Balance the clock branches again on the global routes, which time the clock wires better
# than the placement did, then repair setup and hold and route the changed nets again
global_route -start_incremental
balance_branches -global_routing
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_tree $::env(REPORTS_DIR)/global_route_clock.rpt
report_layout global_route_repaired

# Check antennas. The kit's technology LEF has no antenna rules and no diode cell, so the
# check reports what it finds and nothing is repaired.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route_antenna_global.rpt]
puts "Antenna violations after global route: $antennas"

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt]
puts "Antenna violations after detailed route: $antennas"

# Fill the rows. Decap cells are left out, because placed over finished wires they can
# break spacing to them.
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies

# Check the routes
drt::check_drc -output_file $::env(REPORTS_DIR)/route_drc_check.rpt
set drc_report [open $::env(REPORTS_DIR)/route_drc_check.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "Router rule check: $markers violations"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/route.odb.new
write_def $::env(RESULTS_DIR)/route.def.new

# Time the extracted layout in both modes at both corners
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/route.spef
read_spef $::env(RESULTS_DIR)/route.spef
report_clock_tree $::env(REPORTS_DIR)/route_clock.rpt
report_layout route

file rename -force $::env(RESULTS_DIR)/route.def.new $::env(RESULTS_DIR)/route.def
file rename -force $::env(RESULTS_DIR)/route.odb.new $::env(RESULTS_DIR)/route.odb
