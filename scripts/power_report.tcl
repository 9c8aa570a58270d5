# Power of a routed layout

# Read the kit at the power corner, then the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

# Count the nets and the macros
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts "power report: macros $macros"
puts "power report: nets [llength [get_nets *]]"

# Time the clocks through the built tree, with the routed parasitics
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
puts "power report: parasitic annotation"
report_parasitic_annotation

# Take the activity of the measured window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "power report: activity annotation"
report_activity_annotation

# Report the groups, which keep the macros apart
report_power -digits 6
report_power -format json -digits 6 > $::env(POWER_JSON)
puts "power report: done"
