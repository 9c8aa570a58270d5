# Clock balance and timing repair of raisin_voq on the routed layout

source flow/common.tcl
source flow/clocks.tcl
read_stage_corners route 1
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
hook route_eco

# Lock every placed cell, so that legalizing moves only the cells that an edit adds, and
# return each cell's master to find the resized ones
proc lock_placement {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $masters
}

# Legalize the new cells, free the locked ones, and unroute every net on a new or resized
# cell, so that the router connects it again
proc release_placement {masters} {
  set block [ord::get_db_block]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  set changed 0
  set unrouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $unrouted [$net getName]]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set unrouted [$net getName] 1
    }
  }
  puts "ECO: $changed cells added or resized, [dict size $unrouted] nets to route again"
}

# Route the changed nets, extract, and time the result with the constraints read again
proc route_and_extract {stage} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
  read_modes
}

# Parasitics of the layout as the sign-off command reads them: the layout written as DEF
# and extracted in OpenROAD's extractor, the engine that the sign-off command runs
# (scripts/extract_rcx.tcl)
proc signoff_parasitics {name} {
  set def $::env(RESULTS_DIR)/$name.rcx.def
  set spef $::env(RESULTS_DIR)/$name.rcx.spef
  set log $::env(LOG_DIR)/${name}_rcx.log
  write_def $def
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -threads $::env(CLOCK_SLEW_THREADS) \
      -no_splash -exit scripts/extract_rcx.tcl > $log 2>@1} error]} {
    error "the extraction of $def failed, see $log: $error"
  }
  file delete $def
  return $spef
}

# Tree nets from the register and macro clock pins up to the gates, each with its driver:
# a buffer or a gate's clock output
proc clock_tree_drivers {} {
  set drivers {}
  dict for {region iterms} [clock_sinks] {
    foreach iterm $iterms {
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $drivers [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master]} {
          set input [$inst findITerm A]
        } else {
          break
        }
        dict set drivers [$net getName] $driver
        set net [$input getNet]
      }
    }
  }
  return $drivers
}

# Repair the edges of the clock tree on the sign-off command's parasitics. Its extractor
# keeps a long straight wire as one resistor with the wire's coupling at its ends, so the
# far end of a long tree wire sees a slower edge than the layout tool's own extraction
# gives. Each round extracts the layout so, reads every tree pin's slew, the larger of rise
# and fall at the slowest corner loaded, and mends each net with a load slower than
# CLOCK_SLEW_AIM:
# - where the wire makes most of the edge (the load's slew exceeds the driver's by
#   CLOCK_SLEW_WIRE or more), a repeater at the middle of the way from the driver to those
#   loads drives them;
# - where the driver makes most of it, a buffer driver is upsized within CTS_BUF_CELLS;
# - a gate's clock output, or the largest buffer, is left and listed.
# The new repeaters and the upsized buffers are legalized with every other cell locked, and
# the nets routed again.
# The rounds end when no net can be mended, or after CLOCK_SLEW_ROUNDS of mending, and the
# last reading is logged. Returns the stage whose parasitics are read at the end.
proc repair_clock_slew {stage spef_stage} {
  set block [ord::get_db_block]
  set aim $::env(CLOCK_SLEW_AIM)
  set sizes $::env(CTS_BUF_CELLS)
  set spef $::env(RESULTS_DIR)/$spef_stage.spef
  for {set round 1} {1} {incr round} {
    read_spef [signoff_parasitics ${stage}_$round]
    set drivers [clock_tree_drivers]
    set repeats {}
    set upsizes {}
    set left {}
    set worst 0.0
    set worst_pin none
    dict for {name driver} $drivers {
      set net [$block findNet $name]
      set driver_slew [get_property [iterm_pin $driver] slew_max]
      set slow {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set slew [get_property [iterm_pin $load] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name [iterm_pin $load]]
        }
        if {$slew > $aim} {
          lappend slow [list $load $slew]
        }
      }
      if {![llength $slow]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set far [tcl::mathfunc::max {*}[lmap entry $slow {lindex $entry 1}]]
      set index [lsearch $sizes $master]
      set text [format "%s (%s, %.1f ps) to %d loads up to %.1f ps" $name $master $driver_slew [llength $slow] $far]
      if {$far - $driver_slew >= $::env(CLOCK_SLEW_WIRE)} {
        dict set repeats $name [list $inst [lmap entry $slow {lindex $entry 0}]]
        puts "Clock slew round $round: repeat $text"
      } elseif {$index >= 0 && $index < [llength $sizes] - 1} {
        dict set upsizes $name [list $inst [lindex $sizes $index+1]]
        puts "Clock slew round $round: upsize $text"
      } else {
        lappend left $name
        puts "Clock slew round $round: left $text, its driver is the largest of its kind"
      }
    }
    puts [format "Clock slew round %d: worst %.1f ps at %s on the sign-off parasitics, aim %.1f ps, %d repeaters, %d upsized, %d left" \
      $round $worst $worst_pin $aim [dict size $repeats] [dict size $upsizes] [llength $left]]
    read_spef $spef
    read_modes
    if {(![dict size $repeats] && ![dict size $upsizes]) || $round > $::env(CLOCK_SLEW_ROUNDS)} {
      return $spef_stage
    }

    set masters [lock_placement]
    global_route -start_incremental
    dict for {name entry} $upsizes {
      lassign $entry inst cell
      set object [get_cells [string map {\\ ""} [$inst getName]]]
      unset_dont_touch $object
      unset_dont_touch [get_nets [string map {\\ "" [ \\[ ] \\]} $name]]
      replace_cell $object $cell
      $inst setPlacementStatus PLACED
    }
    dict for {name entry} $repeats {
      lassign $entry inst loads
      unset_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
      unset_dont_touch [get_nets [string map {\\ "" [ \\[ ] \\]} $name]]
      foreach load $loads {
        unset_dont_touch [get_cells [string map {\\ ""} [[$load getInst] getName]]]
      }
      lassign [$inst getLocation] dx dy
      set cx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [[$load getInst] getLocation] 0}]] / double([llength $loads])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [[$load getInst] getLocation] 1}]] / double([llength $loads])}]
      insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [lmap load $loads {iterm_pin $load}] \
        -location [list [um [expr {round(($dx + $cx) / 2)}]] [um [expr {round(($dy + $cy) / 2)}]]] \
        -buffer_name clock_slew -net_name clock_slew
    }
    release_placement $masters
    set spef_stage ${stage}_$round
    route_and_extract $spef_stage
    set spef $::env(RESULTS_DIR)/$spef_stage.spef
  }
}

# Latest rising clock arrival, late, at the slow corner of the registers under each middle
# buffer, with the tree's latest over them under the key "tree"
proc middle_latest {} {
  set latest {tree 0.0}
  dict for {middle iterms} [clock_sinks middle] {
    if {![string match clock_middle* $middle]} {
      continue
    }
    set high 0.0
    foreach iterm $iterms {
      set high [expr {max($high, [rise_arrival [iterm_pin $iterm] func_slow])}]
    }
    dict set latest $middle $high
    dict set latest tree [expr {max([dict get $latest tree], $high)}]
  }
  return $latest
}

# Give back delay buffers of the balance behind which the clock slew repair made registers
# later. The balance set every middle buffer's registers at or before the tree's latest
# arrival, and a repeater or a larger driver above a middle buffer, or between it and one of
# its leaves, adds its own delay on top. Each middle buffer whose latest register the repair
# made later, and which now arrives later than the tree's latest before the repair less
# CLOCK_GIVE_MARGIN, loses as many of the delay buffers in front of it as the excess holds
# whole or part buffer delays. The freed nets are unrouted. Returns the number given back.
proc give_back_delays {before} {
  set block [ord::get_db_block]
  set after [middle_latest]
  set limit [expr {[dict get $before tree] - $::env(CLOCK_GIVE_MARGIN)}]
  puts [format "Give back: latest register %.1f ps before the clock slew repair, %.1f ps after, limit %.1f ps" \
    [dict get $before tree] [dict get $after tree] $limit]
  set given 0
  dict for {middle high} $after {
    if {$middle eq "tree" || ![dict exists $before $middle]} {
      continue
    }
    set was [dict get $before $middle]
    if {$high <= $was + 0.5 || $high <= $limit} {
      continue
    }
    set count [expr {int(ceil(($high - $limit) / $::env(CTS_DELAY_STEP)))}]
    set inst [$block findInst $middle]
    set removed 0
    while {$removed < $count} {
      set head [$inst findITerm A]
      set net [$head getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_delay_middle* [[$driver getInst] getName]]} {
        break
      }
      set delay [$driver getInst]
      set input [[$delay findITerm A] getNet]
      foreach object [list $delay $inst $net $input] {
        $object setDoNotTouch 0
      }
      foreach wired [list $net $input] {
        if {[$wired getWire] ne "NULL"} {
          odb::dbWire_destroy [$wired getWire]
        }
      }
      odb::dbInst_destroy $delay
      $head disconnect
      $head connect $input
      odb::dbNet_destroy $net
      incr removed
    }
    puts [format "Give back: %s %.1f ps before, %.1f ps after, %d of %d delay buffers removed" \
      $middle $was $high $removed $count]
    incr given $removed
  }
  puts "Give back: $given delay buffers removed"
  return $given
}

# Time the routed layout on its extracted parasitics
read_spef $::env(RESULTS_DIR)/route.spef
read_modes
report_clock_tree $::env(REPORTS_DIR)/eco_before_clock.rpt
report_corners $::env(REPORTS_DIR)/eco_before_timing.rpt
remove_fillers

# Balance the middle buffers of every tree on the extracted wires. The global routes on
# which the branches were balanced left the routed branches about 30 ps apart.
set masters [lock_placement]
global_route -start_incremental
balance_branches none middle
release_placement $masters
route_and_extract eco_balance
report_clock_tree $::env(REPORTS_DIR)/eco_balance_clock.rpt
report_corners $::env(REPORTS_DIR)/eco_balance_timing.rpt

# Repair the clock tree's edges as the sign-off command's extractor reads them, now that
# every tree buffer is in place, and balance again for the delay that the repair adds: give
# back the delay buffers that the repair made surplus, and repair the edges again where the
# freed nets now load a middle buffer. A pass that gives nothing back ends the loop, and
# after the last pass the edges are repaired once more.
set before [middle_latest]
set spef_stage eco_balance
for {set pass 1} {1} {incr pass} {
  set spef_stage [repair_clock_slew eco_slew$pass $spef_stage]
  if {$pass > $::env(CLOCK_GIVE_PASSES)} {
    break
  }
  set masters [lock_placement]
  global_route -start_incremental
  set given [give_back_delays $before]
  hold_clock_tree
  release_placement $masters
  if {!$given} {
    global_route -end_incremental
    break
  }
  set spef_stage eco_give$pass
  route_and_extract $spef_stage
}
set after [middle_latest]
puts [format "Clock tree latest register %.1f ps before the clock slew repair, %.1f ps after it" \
  [dict get $before tree] [dict get $after tree]]
report_clock_tree $::env(REPORTS_DIR)/eco_slew_clock.rpt

# Repair hold and then setup on the extracted wires, with the clock tree held. The margins
# cover the difference between the flow's extraction and sign-off's, about 3 ps at SS.
set masters [lock_placement]
global_route -start_incremental
hold_clock_tree

# Keep ECO_PORT_HOLD_MARGIN more hold in hand at the flit input registers, by a larger hold
# uncertainty on their clock pins while hold is repaired. Sign-off's parasitics read the
# input pin paths about 2 ps slower at FF than the flow's own extraction.
set port_clock_pins [lmap name [dict keys [port_registers]] {get_pins [string map {\\ ""} $name]/CLK}]
foreach mode {shift func} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(ECO_PORT_HOLD_MARGIN)}] $port_clock_pins
}
puts "Hold repair: [llength $port_clock_pins] flit input registers keep $::env(ECO_PORT_HOLD_MARGIN) ps more"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach mode {shift func} {
  set_mode $mode
  unset_clock_uncertainty -hold $port_clock_pins
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

# Repair slew and load on the extracted wires, the scan enable tree included, then read
# the constraints again to hold scan_en and test_mode once more
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
repair_design
read_modes

# Give every data port its buffer back. Setup repair can rebuild the logic behind an input
# buffer and drive the new gates from the pin itself, and sign-off wants a buffer or an
# inverter between each port and the logic.
set restored 0
set far_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in {core_clk cfg_clk scan_clk}} {
    continue
  }
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -buffer_name port_buffer -net_name port_buffer]
    puts "Port $name: buffer restored"
    incr restored

    # Note a restored buffer whose loads lie far from it
    set buffer [$block findInst [get_full_name $buffer]]
    lassign [$buffer getLocation] bx by
    set reach 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] lx ly
      set reach [expr {max($reach, abs($lx - $bx) + abs($ly - $by))}]
    }
    if {[um $reach] > $::env(PORT_BUFFER_REACH)} {
      lappend far_ports $name
    }
  }
}
puts "Port buffers restored: $restored"

# Repair slew again where a restored buffer drives loads far away, since it goes in after the
# slew repair above. A buffer on test_mode, whose loads are the clock multiplexers at the
# root, left a 396 ps edge there.
if {[llength $far_ports]} {
  puts "Slew repair again for the far loads of [join $far_ports {, }]"
  foreach mode {func shift} {
    read_sdc -mode $mode flow/electrical.sdc
  }
  repair_design
  read_modes
}
release_placement $masters
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
puts "Antenna violations after the ECO route: $antennas"

# Write the netlist before the fillers, which have no function
write_verilog $::env(RESULTS_DIR)/final.v

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_supplies

# Check the routes
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc_check.rpt
set drc_report [open $::env(REPORTS_DIR)/eco_drc_check.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "Router rule check: $markers violations"

# Save before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb.new
write_def $::env(RESULTS_DIR)/final.def.new

# Time the extracted layout in both modes at both corners
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
read_modes
report_clock_tree $::env(REPORTS_DIR)/eco_clock.rpt
report_layout eco

# Report slew and load, the scan enable tree included
foreach mode {func shift} {
  read_sdc -mode $mode flow/electrical.sdc
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.rpt

file rename -force $::env(RESULTS_DIR)/final.def.new $::env(RESULTS_DIR)/final.def
file rename -force $::env(RESULTS_DIR)/final.odb.new $::env(RESULTS_DIR)/final.odb
