# Hand-off views of raisin_voq

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corners $::env(VIEWS_CORNERS)
set start [clock milliseconds]

proc progress {text} {
  puts "views: $text ([expr {([clock milliseconds] - $::start) / 1000}] s)"
}

# Read the kit with the views of every corner, then the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set all_libs {}
foreach corner $corners {
  set libs($corner) $::env(VIEWS_LIBS_$corner)
  lappend all_libs {*}$libs($corner)
}
foreach lib [lsort -unique $all_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
progress "read [$block getName] from $::env(VIEWS_ODB)"

# Find what lies above the signal layers. The abstract leaves the supply layers open,
# so any shape there that is not a supply strap must stop the views.
set supply_layers $::env(VIEWS_SUPPLY_LAYERS)
set strays 0
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
          dict incr straps "[$net getName] [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $supply_layers} {
      puts "views: signal net [$net getName] has a wire on [$layer getName]"
      incr strays
    }
  }
}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $supply_layers} {
    puts "views: a blockage of the layout lies on [$layer getName]"
    incr strays
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
      puts "views: cell $name has an obstruction on [[$box getTechLayer] getName]"
      incr strays
    }
  }
}
dict for {key count} $straps {
  puts "views: $count straps of [lindex $key 0] on [lindex $key 1]"
}
if {$strays} {
  error "$strays shapes on $supply_layers belong to no supply strap"
}

# Write the abstract with every occupied layer closed
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
progress "wrote the abstract"

# Write the netlist without the fillers, which have no function, and with the supplies
# for layout against schematic, fillers included
write_verilog -remove_cells $::env(FILL_CELLS) $views/raisin_voq.v
write_verilog -include_pwr_gnd $views/raisin_voq_pg.v
progress "wrote the netlists"

# Time both modes at every corner on the routed parasitics. The port delays count from
# the register nearest the mean clock arrival at every corner, so the constraints are
# read again once the scenes and parasitics stand.
set ::clock_tree_built 1
set sdc(func) $::env(SDC_FILE)
set sdc(shift) $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
  read_sdc -mode $mode $sdc($mode)
}
foreach mode {func shift} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
  }
}
read_spef $::env(VIEWS_SPEF)
foreach mode {func shift} {
  read_sdc -mode $mode $sdc($mode)
}
progress "timed both modes at $corners"

# Write each mode's constraints as they apply to the final tree. The driving cell is named
# without its library, which would tie the file to the corner whose views were read first.
foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $work/raisin_voq_$mode.sdc
  set written [open $work/raisin_voq_$mode.sdc]
  set text [read $written]
  close $written
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set final [open $views/raisin_voq_$mode.sdc w]
  puts -nonewline $final $text
  close $final
}

# Record the mean register clock arrival that the port budgets count from
set latency [open $work/clock_latency.txt w]
foreach clock {core_clk cfg_clk} {
  foreach corner $corners {
    set mean [mean_clock_arrival $clock func_$corner]
    puts $latency [format "latency %s %s %.1f" $clock $corner $mean]
    puts [format "views: mean arrival of %s at %s %.1f ps" $clock $corner $mean]
  }
}
close $latency
progress "wrote the constraints of func and shift"
