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
