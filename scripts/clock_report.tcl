# Clock tree figures of one corner

set start [clock milliseconds]
set corner $::env(CLOCK_CORNER)
set table_path $::env(CLOCK_TABLE)
puts "clock report: corner $corner, database $::env(CLOCK_ODB), parasitics $::env(CLOCK_SPEF)"

# Load the design with one corner's views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Read the functional constraints, then the routed parasitics. The parasitics come last,
# because a load that is set after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
if {[sta::time_sta_ui 1e-12] != 1.0} {
  error "the time unit of the views is not 1 ps"
}

# Apply a bad case's edit
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  puts "clock report: applying $::env(CLOCK_EDIT)"
  source $::env(CLOCK_EDIT)
}

# Find the regional gates
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc gate_label {name} {
  if {[regexp {g_gate_(ing|egr)\[(\d+)\]} $name -> kind port]} {
    return $kind$port
  }
  if {[string match *u_gate_mx.* $name]} {
    return mx
  }
  return [string map {. _ / _} $name]
}

set gates {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_root.* $name]} {
    dict set gates [gate_label $name] $inst
  }
}
puts "clock report: [dict size $gates] regional gates"

# Walk each clock net down to the register and macro clock pins. Each regional gate starts
# a region of its own, and any other cell passes the clock on.
set region_of {}
set roots {}
foreach {port region} {core_clk core cfg_clk cfg} {
  lappend roots $region [[$block findBTerm $port] getNet]
}
dict for {label gate} $gates {
  lappend roots $label [[$gate findITerm GCLK] getNet]
}
foreach {region root} $roots {
  set nets [list $root]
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
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict set region_of [plain_name $inst] [list $region macro]
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]]} {
          dict set region_of [plain_name $inst] [list $region register]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Early and late arrival of the rising clock edge at a pin, for each clock that reaches it
proc rise_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  set found {}
  foreach {- name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $name $early $late
  }
  return $found
}

# Find the registers that launch into the other clock, each one checked by its own paths,
# and the registers that they reach
proc instance_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

set crossing {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends $pin
    }
  }
  set launched 0
  set captured {}
  if {[llength $ends]} {
    foreach launcher [get_fanin -to $ends -startpoints_only -flat] {
      if {[get_property $launcher is_port] || $from ni [lmap each [get_property $launcher clocks] {get_name $each}]} {
        continue
      }
      set reached 0
      foreach path [find_timing_paths -from $launcher -to [get_clocks $to] -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
          dict set captured [instance_of $pin] 1
          set reached 1
        }
      }
      if {$reached} {
        dict lappend crossing [instance_of $launcher] launch
        incr launched
      }
    }
  }
  foreach name [dict keys $captured] {
    dict lappend crossing $name capture
  }
  puts "clock report: $from to $to, $launched launching and [dict size $captured] capturing registers"
}

# Write the header
set table [open $table_path.new w]
puts $table "corner $corner"
puts $table "database $::env(CLOCK_ODB)"
puts $table "parasitics $::env(CLOCK_SPEF)"
puts $table "constraints $::env(SDC_FILE)"
puts $table "liberty [llength $::env(CLOCK_LIBS)] files"
puts $table "unit ps"

# Write the gates
puts $table "# gate label clock early late pin"
dict for {label gate} $gates {
  set pin [get_pins [plain_name $gate]/CLK]
  set arrivals [rise_arrivals $pin]
  if {[llength $arrivals] != 3} {
    error "no single rising clock arrival at [get_full_name $pin]"
  }
  lassign $arrivals name early late
  puts $table "gate $label $name $early $late [get_full_name $pin]"
}

# Write the leaves
puts $table "# leaf region clock kind crossing early late pin"
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [instance_of $pin]
  set place {none -}
  if {[dict exists $region_of $name]} {
    set place [dict get $region_of $name]
  }
  lassign $place region kind
  set role [expr {[dict exists $crossing $name] ? [join [lsort -unique [dict get $crossing $name]] ,] : "-"}]
  set arrivals [rise_arrivals $pin]
  if {![llength $arrivals]} {
    set arrivals {- - -}
  }
  set clocks [join [lmap {each early late} $arrivals {set each}] ,]
  lassign $arrivals - early late
  puts $table "leaf $region $clocks $kind $role $early $late [get_full_name $pin]"
  incr count
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts $table "seconds $seconds"
puts $table "end"
close $table
file rename -force $table_path.new $table_path
puts "clock report: $count leaves written to $table_path in $seconds s"
