# Timing ECO of the 1.2 GHz grade

source flow/common.tcl
source flow/clocks.tcl
source flow/rev2_common.tcl
set ::env(SDC_FILE) $::env(GRADE_SDC)
read_corners
read_db $::env(GRADE_START)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time revision 2's layout against the grade on its extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/start.spef
read_spef $::env(RESULTS_DIR)/start.spef
read_modes
report_corners $::env(REPORTS_DIR)/grade_start_timing.rpt

# Free the rows of filler for the repairs' cells
remove_fillers

# Hold the clock tree, the registers, the clock gates and the macros. A resized register
# would move its clock pin off the held clock wire, and the tree is revision 2's.
# Revision 2's database keeps the dont_touch marks of its own repair, so clear them first.
set masters [cell_masters]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
hold_clock_tree
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    lappend held [string map {\\ ""} [$inst getName]]
  }
}
set_dont_touch [get_cells $held]
puts "ECO: [llength $held] registers, clock gates and macros held"

# Swap the LVT logic cells on every path that misses the margin to their SLVT twins, in
# place, a few rounds over. The twins have the same footprint and pins, so no cell moves
# and no wire changes.
set held_names [dict create]
foreach name $held {
  dict set held_names $name 1
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_names [string map {\\ ""} [$inst getName]] 1
  }
}
set db [ord::get_db]
for {set round 1} {$round <= $::env(GRADE_SWAP_ROUNDS)} {incr round} {
  set swaps [dict create]
  foreach end [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 \
      -endpoint_path_count $::env(GRADE_SWAP_PATHS) -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$end path] pins] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[dict exists $held_names $name] || [dict exists $swaps $name]} {
        continue
      }
      set library_cell [$cell liberty_cell]
      if {$library_cell eq "NULL" || ![string match *_ASAP7_75t_L [set master [get_name $library_cell]]]} {
        continue
      }
      set twin [string range $master 0 end-1]SL
      if {[$db findMaster $twin] ne "NULL"} {
        dict set swaps $name [list $cell $twin]
      }
    }
  }
  if {![dict size $swaps]} {
    break
  }
  dict for {name swap} $swaps {
    replace_cell {*}$swap
  }
  puts "ECO: swap round $round, [dict size $swaps] cells to SLVT, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
report_corners $::env(REPORTS_DIR)/grade_swap_timing.rpt

# Route only what the repairs below change. The swapped cells keep their wires.
set swapped_masters [cell_masters]
global_route -start_incremental

# Repair setup by threshold swaps, sizes and buffers on logic cells only. No cell moves,
# no cone is rebuilt and no buffer is taken out, so every cell of revision 2 keeps its
# place and name, and the clock tree is left alone.
set_opt_config -area_per_period $::env(GRADE_AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_remap
report_corners $::env(REPORTS_DIR)/grade_setup_timing.rpt

# Repair hold at the fast corner on the changed paths
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again -skip_last_gasp

# Repair slew and load, then read the constraints again
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
repair_design -slew_margin $::env(GRADE_SLEW_MARGIN)
read_modes

# Legalize the new and resized cells with every other cell locked, and check that no cell
# of revision 2 has moved
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set changed [place_new_cells $swapped_masters]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    puts "ECO: [string map {\\ ""} $name] moved from [dict get $places $name] to [$inst getLocation]"
    incr moved
  }
}

# Route every net that a repair left without its wire, whether or not its cells changed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [lsearch -exact $changed [$net getName]] < 0} {
    lappend changed [$net getName]
  }
}
set list [open $::env(RESULTS_DIR)/changed_nets.txt w]
puts $list [join [lsort $changed] \n]
close $list

# Count the changes
set added 0
set resized 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
  }
}
puts [format "ECO: %d cells added, %d changed in place, %d moved, %d nets to route, SLVT %d of %d cells (%.1f%%)" \
  $added $resized $moved [llength $changed] $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$moved} {
  error "$moved cells of revision 2 moved"
}
report_corners $::env(REPORTS_DIR)/grade_eco_timing.rpt
write_db $::env(RESULTS_DIR)/eco.odb
