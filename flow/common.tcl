# Shared layout procedures

# Read the technology, cells, macros and slow-corner views
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read a saved stage with its constraints and wire values
proc read_stage {name} {
  read_kit
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage for the next one, and as DEF for other tools
proc write_stage {name} {
  set path $::env(RESULTS_DIR)/$name
  write_db $path.odb.new
  write_def $path.def.new
  file rename -force $path.odb.new $path.odb
  file rename -force $path.def.new $path.def
}

# Source the tool's own settings for a step, if the tool set has any
proc hook {step} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$step.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$step.tcl]
  }
}

# Join every supply pin to its net, new cells included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Stop unless every macro is placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name at ($x $y) is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
          [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed and legal"
}

# Stop unless every supply pin is on a supply net of its own kind and each supply net is
# one connected grid
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 5} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are unconnected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Write the timing and size figures of a stage to reports/STAGE_*.rpt
proc report_stage {stage} {
  set prefix $::env(REPORTS_DIR)/$stage

  # Find the worst setup slack of each clock and sum it over the failing ends
  set lines {}
  foreach clock [all_clocks] {
    dict set worst [get_name $clock] 1e9
    dict set total [get_name $clock] 0.0
    dict set count [get_name $clock] 0
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_name [$path endpoint_clock]]
    dict set worst $clock [expr {min([dict get $worst $clock], [sta::time_sta_ui [$path slack]])}]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_name [$path endpoint_clock]]
    dict set total $clock [expr {[dict get $total $clock] + [sta::time_sta_ui [$path slack]]}]
    dict incr count $clock
  }
  foreach clock [dict keys $worst] {
    lappend lines [format "setup %-8s wns %8.1f ps  tns %10.1f ps  failing %d" $clock \
      [dict get $worst $clock] [dict get $total $clock] [dict get $count $clock]]
  }
  lappend lines [format "hold worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Count the placed standard cells and their area
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isEndCap] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  lappend lines [format "cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
  set summary [open ${prefix}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary

  # Write the worst paths, the worst 200 ends, each gate enable and the worst hold ends
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > ${prefix}_setup.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > ${prefix}_ends.rpt
  report_checks -path_delay max -to [get_pins *.u_icg/ENA] -group_path_count 17 -format end \
    > ${prefix}_gates.rpt
  report_checks -path_delay min -group_path_count 5 -format end > ${prefix}_hold.rpt
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]))}
}

# Find one instance by its hierarchical name as the RTL writes it
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Find the flip-flops whose names match a pattern
proc find_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend flops $inst
    }
  }
  return $flops
}
