# Timing profile at one corner

# The session times and repairs nothing. It loads one corner only, since with several the
# fast views can take the slow corner's clock latencies.

source flow/common.tcl
source flow/clocks.tcl

set corner $::env(PROFILE_CORNER)
if {$corner ni {SS TT FF}} {
  error "PROFILE_CORNER is $corner, not SS, TT or FF"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The slow list names the cells; each corner's views replace _SS_, and the SRAM keeps its
# one view
set libs {}
foreach lib $::env(LIB_FILES) {
  lappend libs [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "no view $lib"
  }
  read_liberty $lib
}
read_db $::env(PROFILE_ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(PROFILE_FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene func -mode func -liberty $libs
define_scene shift -mode shift -liberty $libs
read_spef $::env(PROFILE_SPEF)
read_sdc -mode func $::env(PROFILE_FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

set near $::env(PROFILE_NEAR)
# Write the slack by mode, check and clock, and every end below the near limit
set prefix $::env(PROFILE_OUT)
set summary [open ${prefix}_summary.rpt w]
puts $summary [format "%-6s %-6s %-9s %10s %12s %8s" mode check clock "wns (ps)" "tns (ps)" failing]
foreach {check delay file} {setup max _ends.tsv hold min _hold.tsv} {
  set ends [open ${prefix}$file w]
  puts $ends "mode\tstart_clock\tend_clock\tslack_ps\tstart\tend"
  foreach scene {func shift} {
    set worst {}
    set total {}
    set count {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 1e6] {
      set clock [get_name [$path endpoint_clock]]
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      if {![dict exists $count $clock]} {
        dict set total $clock 0.0
        dict set count $clock 0
      }
      if {$slack < 0} {
        dict set total $clock [expr {[dict get $total $clock] + $slack}]
        dict incr count $clock
      }
      if {$slack < $near} {
        set start [$path startpoint]
        set start_clock [$path startpoint_clock]
        puts $ends [format "%s\t%s\t%s\t%.1f\t%s\t%s" $scene \
          [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}] $clock $slack \
          [get_full_name $start] [get_full_name [$path endpoint]]]
      }
    }
    foreach clock [lsort [dict keys $worst]] {
      puts $summary [format "%-6s %-6s %-9s %10.1f %12.1f %8d" $scene $check $clock [dict get $worst $clock] \
        [dict get $total $clock] [dict get $count $clock]]
    }
  }
  close $ends
}
close $summary
# Write the ten worst setup paths of each mode
set worst [open ${prefix}_worst.rpt w]
close $worst
foreach scene {func shift} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} >> ${prefix}_worst.rpt
}
puts "Profile at $corner written to ${prefix}_*"
