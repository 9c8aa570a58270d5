# Clock tree slew of one corner and mode

set start [clock milliseconds]

proc fail {reason} {
  puts "clock slew: FAIL, $reason"
  exit 1
}

# Check the inputs
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLEW_CORNER SLEW_MODE SLEW_LIBS SLEW_SDC SLEW_ODB SLEW_SPEF SLEW_REPORT SLEW_MARGIN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set sdc_path $::env(SLEW_SDC)
set report_path $::env(SLEW_REPORT)
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(SLEW_LIBS) \
    $sdc_path $::env(SLEW_ODB) $::env(SLEW_SPEF)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
puts "clock slew: corner $corner, mode $mode, constraints $sdc_path"
puts "clock slew: database $::env(SLEW_ODB), parasitics $::env(SLEW_SPEF)"

# Take the limit from the one clock-path slew line of the constraints
set limit_lines {}
set sdc [open $sdc_path]
set number 0
while {[gets $sdc line] >= 0} {
  incr number
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    lappend limit_lines $number $line
  }
}
close $sdc
if {[llength $limit_lines] != 2} {
  fail "[expr {[llength $limit_lines] / 2}] set_max_transition -clock_path lines in $sdc_path, exactly one expected"
}
lassign $limit_lines limit_line limit_text
set values [lsearch -all -inline -regexp [lrange [regexp -inline -all {\S+} [lindex [split $limit_text "#"] 0]] 1 end] {^[0-9.]+$}]
if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]] || [lindex $values 0] <= 0} {
  fail "no single positive limit on line $limit_line of $sdc_path: $limit_text"
}
set limit [expr {double([lindex $values 0])}]
puts "clock slew: limit $limit ps, line $limit_line of $sdc_path"

# Count the pins above the limit less the tree's design margin, which the report gives
# beside the verdict on the limit
if {![string is double -strict $::env(SLEW_MARGIN)] || $::env(SLEW_MARGIN) < 0 || $::env(SLEW_MARGIN) >= $limit} {
  fail "no usable margin in SLEW_MARGIN: $::env(SLEW_MARGIN)"
}
set margin [expr {double($::env(SLEW_MARGIN))}]
set target [expr {$limit - $margin}]
puts [format "clock slew: target %.1f ps, the limit less a margin of %.1f ps" $target $margin]

# Load the design with the corner's views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
set block [ord::get_db_block]

# Read the mode's constraints, then the routed parasitics, which must come after every load
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
if {[sta::time_sta_ui 1e-12] != 1.0} {
  fail "the time unit of the views is not 1 ps"
}
puts "clock slew: design loaded in [expr {([clock milliseconds] - $start) / 1000}] s"

# Apply a bad case's edit
if {[info exists ::env(SLEW_EDIT)] && $::env(SLEW_EDIT) ne ""} {
  puts "clock slew: applying $::env(SLEW_EDIT)"
  source $::env(SLEW_EDIT)
}

# Find the ports of the mode's clocks
set ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    fail "clock [get_name $clock] has no source"
  }
  foreach source $sources {
    if {![get_property $source is_port]} {
      fail "clock [get_name $clock] starts on [get_full_name $source], not on a port"
    }
    dict set ports [get_full_name $source] [get_name $clock]
  }
}
if {![dict size $ports]} {
  fail "$sdc_path creates no clock"
}
puts "clock slew: walking from [join [lmap {port clock} $ports {set port}] {, }]"

# Describe each library cell once: its kind and its register clock pins
proc cell_kind {master} {
  global cell_kinds
  if {[dict exists $cell_kinds $master]} {
    return [dict get $cell_kinds $master]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    set kind [list none {}]
  } else {
    set clocks {}
    set gate_clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        lappend clocks [get_name $port]
      } elseif {[get_property $port is_clock]} {
        lappend gate_clocks [get_name $port]
      }
    }
    if {[get_property $cell is_clock_gate]} {
      set kind [list gate $gate_clocks]
    } elseif {[llength $clocks]} {
      set kind [list [expr {[get_property $cell is_memory] ? "macro" : "register"}] $clocks]
    } elseif {[get_property $cell is_sequential]} {
      set kind [list register {}]
    } elseif {[get_property $cell is_buffer]} {
      set kind [list buffer {}]
    } elseif {[get_property $cell is_inverter]} {
      set kind [list inverter {}]
    } else {
      set kind [list logic {}]
    }
  }
  dict set cell_kinds $master $kind
  return $kind
}
set cell_kinds {}

proc plain_name {name} {
  string map {\\ ""} $name
}

# Walk each clock net down through buffers, inverters, multiplexers and gates to the
# register and macro clock pins
set tree_pins {}
set reached {}
set data_pins {}
dict for {port clock} $ports {
  dict set tree_pins $port [list port port port]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set name [plain_name [$inst getName]]/$pin_name
      lassign [cell_kind $master] kind clock_pins
      dict set tree_pins $name [list $kind $master input]
      if {$kind eq "none"} {
        fail "$name ($master) has no timing view"
      }
      if {$kind in {register macro}} {
        if {$pin_name in $clock_pins} {
          dict set reached $name $clock
        } else {
          dict set data_pins $name $master
        }
        continue
      }
      if {$kind eq "gate"} {
        if {$pin_name ni $clock_pins} {
          dict set data_pins $name $master
          continue
        }
        dict set reached $name $clock
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set tree_pins [plain_name [$inst getName]]/[[$output getMTerm] getName] [list $kind $master output]
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "clock slew: $port ([dict get $ports $port]) reaches [dict size $seen] nets"
}

# List every register, macro and gate clock pin of the block
set expected {}
set counts {register 0 macro 0 gate 0}
foreach inst [$block getInsts] {
  lassign [cell_kind [[$inst getMaster] getName]] kind clock_pins
  if {$kind ni {register macro gate}} {
    continue
  }
  if {![llength $clock_pins]} {
    fail "[plain_name [$inst getName]] ([[$inst getMaster] getName]) has no clock pin in its view"
  }
  foreach pin_name $clock_pins {
    dict set expected [plain_name [$inst getName]]/$pin_name $kind
    dict incr counts $kind
  }
}
set unreached {}
foreach name [lsort [dict keys $expected]] {
  if {![dict exists $reached $name]} {
    lappend unreached $name
  }
}
puts "clock slew: [dict size $reached] of [dict size $expected] register, macro and gate clock pins reached"

# Read the slew at every pin of the tree, the larger of rise and fall
set slews {}
set unclocked {}
set inputs 0
set done 0
dict for {name place} $tree_pins {
  lassign $place kind master direction
  if {$direction eq "input"} {
    incr inputs
  }
  if {$kind eq "port"} {
    set objects [get_ports -quiet $name]
  } else {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] != 1} {
    fail "the timer finds [llength $objects] pins named $name"
  }
  if {![llength [get_property $objects clocks]]} {
    lappend unclocked $name
  }
  set slew [expr {max([get_property $objects slew_max_rise], [get_property $objects slew_max_fall])}]
  lappend slews [list $slew $name $master]
  if {[incr done] % 10000 == 0} {
    puts "clock slew: $done of [dict size $tree_pins] pins read"
  }
}
if {![llength $slews]} {
  fail "no pin of the clock tree was read"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    lappend over $entry
  }
}
set over_target {}
foreach entry $slews {
  if {[lindex $entry 0] > $target} {
    lappend over_target $entry
  }
}
lassign [lindex $slews 0] worst worst_pin
set sink_worst 0.0
set sink_worst_pin none
foreach entry $slews {
  set name [lindex $entry 1]
  if {[dict exists $expected $name] && [dict get $expected $name] ne "gate"} {
    lassign $entry sink_worst sink_worst_pin
    break
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts "clock slew: [llength $slews] pins read, worst [format %.1f $worst] ps at $worst_pin"
puts "clock slew: worst register or macro clock pin [format %.1f $sink_worst] ps at $sink_worst_pin"

# Write the report
set report [open $report_path.new w]
puts $report "Clock slew at $corner in mode $mode"
puts $report ""
puts $report "database     $::env(SLEW_ODB)"
puts $report "parasitics   $::env(SLEW_SPEF)"
puts $report "constraints  $sdc_path"
puts $report "views        [llength $::env(SLEW_LIBS)] Liberty files"
puts $report "clock ports  [join [lmap {port clock} $ports {set each "$port ($clock)"}] {, }]"
puts $report [format "limit        %.1f ps (line %d)" $limit $limit_line]
puts $report "pins read    [llength $slews] ([dict size $ports] ports, $inputs inputs, [expr {[llength $slews] - $inputs - [dict size $ports]}] outputs)"
puts $report "clock pins   [dict size $reached] reached of [dict size $expected] ([dict get $counts register] registers, [dict get $counts macro] macros, [dict get $counts gate] gates)"
puts $report [format "worst        %.1f ps at %s" $worst $worst_pin]
puts $report [format "worst sink   %.1f ps at %s (register and macro clock pins)" $sink_worst $sink_worst_pin]
puts $report [format "target       %.1f ps (margin %.1f ps)" $target $margin]
puts $report "over limit   [llength $over]"
puts $report "over target  [llength $over_target]"
puts $report "unreached    [llength $unreached]"
puts $report ""
puts $report "Worst pins (ps)"
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name master
  puts $report [format "  %7.1f  %-24s %s" $slew $master $name]
}
puts $report ""
puts $report "Pins over the limit (ps): [llength $over]"
foreach entry $over {
  lassign $entry slew name master
  puts $report [format "  %7.1f  %-24s %s" $slew $master $name]
}
puts $report ""
puts $report "Pins over the target (ps): [llength $over_target]"
foreach entry $over_target {
  lassign $entry slew name master
  puts $report [format "  %7.1f  %-24s %s" $slew $master $name]
}
foreach {title names} [list "Clock pins not reached from a clock port" $unreached \
    "Data pins on a clock net" [dict keys $data_pins] "Tree pins without a clock in this mode" $unclocked] {
  puts $report ""
  puts $report "$title: [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}

# Judge the tree
set reasons {}
if {[llength $over]} {
  lappend reasons "[llength $over] pins over the [format %.1f $limit] ps limit"
}
if {[llength $unreached]} {
  lappend reasons "[llength $unreached] clock pins not reached from a clock port, first [lindex $unreached 0]"
}
if {[dict size $data_pins]} {
  lappend reasons "[dict size $data_pins] data pins on a clock net, first [lindex [dict keys $data_pins] 0]"
}
if {[llength $unclocked]} {
  lappend reasons "[llength $unclocked] tree pins carry no clock of the mode, first [lindex $unclocked 0]"
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
puts $report ""
puts $report "$verdict [join $reasons {; }]"
close $report
file rename -force $report_path.new $report_path

# Print the worst pins and the result
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name master
  puts [format "clock slew: worst %7.1f ps  %-24s %s" $slew $master $name]
}
foreach entry [lrange $over 0 199] {
  lassign $entry slew name master
  puts [format "clock slew: over %.1f ps: %.1f ps at %s (%s)" $limit $slew $name $master]
}
foreach name [lrange $unreached 0 199] {
  puts "clock slew: not reached from a clock port: $name"
}
if {[llength $over] > 200 || [llength $unreached] > 200} {
  puts "clock slew: the full lists are in $report_path"
}
puts [format "clock slew result: corner %s mode %s limit %.1f target %.1f pins %d worst %.1f sink_worst %.1f over %d over_target %d unreached %d seconds %.0f worst_pin %s" \
  $corner $mode $limit $target [llength $slews] $worst $sink_worst [llength $over] [llength $over_target] [llength $unreached] $seconds $worst_pin]
if {$verdict eq "FAIL"} {
  fail [join $reasons {; }]
}
puts "clock slew: PASS, [llength $slews] pins within [format %.1f $limit] ps, [llength $over_target] over the [format %.1f $target] ps target"
