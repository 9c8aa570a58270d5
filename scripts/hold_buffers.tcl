# Hold buffers by path class

set start [clock milliseconds]
source flow/common.tcl
source flow/clocks.tcl
read_corners
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]
puts "hold buffers: database $::env(HOLD_ODB), parasitics $::env(HOLD_SPEF)"

# Name the clock region of every register and macro
set region_of {}
dict for {region iterms} [clock_sinks] {
  foreach iterm $iterms {
    dict set region_of [string map {\\ ""} [[$iterm getInst] getName]] $region
  }
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc owner {pin} {
  regsub {/[^/]+$} [get_full_name $pin] "" name
  return $name
}

# Follow each hold buffer down its chain to the first pin that is not another hold buffer
set chains {}
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr count
  set current $inst
  set sink ""
  while {$sink eq ""} {
    set next ""
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
        break
      }
    }
    if {$next eq ""} {
      set sink port
    } elseif {[is_hold [$next getInst]]} {
      set current [$next getInst]
    } else {
      set sink $next
    }
  }
  dict lappend chains $sink $inst
}
puts "hold buffers: $count buffers on [dict size $chains] endpoints"

# Class of each endpoint, from the worst hold path through it at the fast corner
proc path_class {sink} {
  global region_of block
  if {$sink eq "port"} {
    return "output ports"
  }
  set inst [$sink getInst]
  if {[[$sink getMTerm] getName] eq "SI"} {
    return "scan shift links"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM inputs"
  }
  set pin [iterm_pin $sink]
  set scene func_fast
  set paths [find_timing_paths -path_delay min -through $pin -scenes func_fast]
  if {![llength $paths]} {
    set paths [find_timing_paths -path_delay min -through $pin -scenes shift_fast]
  }
  if {![llength $paths]} {
    error "no hold path through [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  set from [$path startpoint]
  if {![string match */* [get_full_name $from]]} {
    return "input ports"
  }
  set from_inst [owner $from]
  set from_db [$block findInst $from_inst]
  if {$from_db ne "NULL" && [[$from_db getMaster] isBlock]} {
    return "SRAM outputs"
  }
  set to_inst [owner [$path endpoint]]
  foreach name [list $from_inst $to_inst] {
    if {![dict exists $region_of $name]} {
      error "no clock region for $name"
    }
  }
  if {[dict get $region_of $from_inst] eq [dict get $region_of $to_inst]} {
    return "inside one region"
  }
  return "between regions"
}

# Which corner needs the buffers: the one with the smaller hold slack at the endpoint
proc binding_corner {sink} {
  if {$sink eq "port"} {
    return fast
  }
  set pin [iterm_pin $sink]
  set slack {}
  foreach corner {fast slow} {
    set worst 1e9
    foreach mode {func shift} {
      foreach path [find_timing_paths -path_delay min -through $pin -scenes ${mode}_$corner] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
    }
    dict set slack $corner $worst
  }
  expr {[dict get $slack fast] <= [dict get $slack slow] ? "fast" : "slow"}
}

# Count buffers, endpoints and area by class and binding corner
set table {}
set total_area 0.0
dict for {sink insts} $chains {
  set class [path_class $sink]
  set corner [binding_corner $sink]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set total_area [expr {$total_area + $area}]
  foreach {key value} [list buffers [llength $insts] ends 1 area $area $corner 1] {
    if {![dict exists $table $class $key]} {
      dict set table $class $key 0
    }
    dict set table $class $key [expr {[dict get $table $class $key] + $value}]
  }
}

# Write the table
set out [open $::env(HOLD_REPORT) w]
puts $out [format "%-20s %8s %9s %10s %10s %10s" class buffers endpoints "area um2" "fast binds" "slow binds"]
foreach class [lsort [dict keys $table]] {
  set row [dict get $table $class]
  foreach corner {fast slow} {
    if {![dict exists $row $corner]} {
      dict set row $corner 0
    }
  }
  puts $out [format "%-20s %8d %9d %10.1f %10d %10d" $class [dict get $row buffers] [dict get $row ends] \
    [dict get $row area] [dict get $row fast] [dict get $row slow]]
}
puts $out [format "%-20s %8d %9d %10.1f" total $count [dict size $chains] $total_area]

# Add the power of the hold buffers at the slow corner with the default activity
set cells [get_cells [lmap inst [$block getInsts] {
  if {![is_hold $inst]} continue
  string map {\\ ""} [$inst getName]
}]]
with_output_to_variable text {report_power -instances $cells -scene func_slow}
set power 0.0
set rows 0
foreach line [split $text \n] {
  if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> - - - total name]} {
    set power [expr {$power + $total}]
    incr rows
  }
}
if {$rows != $count} {
  error "power of $rows hold buffers read, $count expected"
}
puts $out [format "hold buffer power %.3f mW at the slow corner, default activity" [expr {$power * 1e3}]]
close $out
puts "hold buffers: wrote $::env(HOLD_REPORT) in [expr {([clock milliseconds] - $start) / 1000}] s"
