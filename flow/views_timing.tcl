# Timing model of raisin_voq at one corner

set corner $::env(VIEWS_CORNER)
set start [clock milliseconds]

# Read only this corner's views, so that no other corner's delays reach the model
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Time the routed layout in functional mode. The constraints come without their driving
# cells, because a driver on the clock ports would be counted into every arc of the model.
# They are read again after the parasitics, so that the port budgets count from the
# routed tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)
puts [format "views: corner %s, setup %.1f ps, hold %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the model
write_timing_model -library_name raisin_voq_$corner -cell_name raisin_voq $::env(VIEWS_MODEL)
puts "views: wrote the $corner model in [expr {([clock milliseconds] - $start) / 1000}] s"
