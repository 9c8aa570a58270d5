# Clock tree of raisin_voq

source flow/common.tcl
source flow/clocks.tcl
read_stage_corners place 0
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
hook route_cts


# Take the SRAM clock pins off their gated nets. The tree builder would give the macros a
# tree of their own, clocked well before the registers, so they join the register tree of
# their region once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams $inst [gate_label [[[$pin getNet] getFirstOutput] getInst]]
    $pin disconnect
  }
}

# Find the trunk: the core clock multiplexer, its net and the regional gates
set mux [find_instance u_clock_root.u_mux_core.u_mux]
set root_net [get_nets [[[$mux findITerm Y] getNet] getName]]
set gates [regional_gates]
set gate_pins [lmap gate $gates {get_pins [string map {\\ ""} [$gate getName]]/CLK}]
set gate_x 0
set gate_y 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  incr gate_x $x
  incr gate_y $y
}
set gate_x [um [expr {$gate_x / [llength $gates]}]]
set gate_y [um [expr {$gate_y / [llength $gates]}]]

# Drive the 17 gates from one strong buffer in the middle of their cluster, so that they
# see the same edge within a few picoseconds
set trunk [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $gate_pins \
  -location [list $gate_x $gate_y] -buffer_name clock_trunk -net_name clock_trunk]
set trunk [$block findInst [get_full_name $trunk]]

# Give the ungated core registers (reset synchronizers and core copies of the registers)
# a branch of their own beside the trunk
set ungated_pins {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [string map {\\ ""} [$trunk getName]]} {
    lappend ungated_pins $pin
  }
}
set ungated [insert_buffer -buffer_cell $::env(CTS_BRANCH_CELL) -load_pins $ungated_pins \
  -location [list $gate_x [expr {$gate_y + 1.0}]] -buffer_name clock_tap_core -net_name clock_tap_core]
set ungated [$block findInst [get_full_name $ungated]]
puts "Trunk: [llength $gate_pins] regional gates, [llength $ungated_pins] ungated registers"

# Haul each gated clock to its registers before it branches. A region whose registers lie
# in two groups far apart, such as an ingress port's input registers at the west edge and
# its logic beside its SRAM column, gets a tap for each group, so that neither tree has to
# span the band. A strong buffer beside the gate drives each long wire, and a tap buffer
# at the far end drives the tap net, which gets a tree of its own.
set taps {}
set haul_nets {}
set split_gap [dbu $::env(CTS_SPLIT_GAP)]
foreach gate $gates {
  set label [gate_label $gate]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [[$iterm getInst] getLocation] [list [iterm_pin $iterm]]]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]

  # Split at the widest gap across the band, if it is wide enough
  set widest 0
  set cut 0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i 0] - [lindex $sinks $i-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$widest > $split_gap} {
    set groups [list ${label}w [lrange $sinks 0 $cut-1] ${label}e [lrange $sinks $cut end]]
  } else {
    set groups [list $label $sinks]
  }

  lassign [$gate getLocation] gx gy
  foreach {branch members} $groups {
    set x [um [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]]
    set y [um [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]]
    set tap [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [lmap member $members {lindex $member 2}] \
      -location [list $x $y] -buffer_name clock_tap_$branch -net_name clock_tap_$branch]
    set tap [$block findInst [get_full_name $tap]]
    insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [iterm_pin [$tap findITerm A]] \
      -location [list [um $gx] [um $gy]] -buffer_name clock_haul_$branch -net_name clock_haul_$branch
    dict set taps $branch $tap
    lappend haul_nets [[[$tap findITerm A] getNet] getName]
    puts [format "Haul %-5s %4d registers, tap at (%.1f, %.1f), %.0f um from the gate" $branch \
      [llength $members] $x $y [expr {abs($x - [um $gx]) + abs($y - [um $gy])}]]
  }
}
detailed_placement

# Route the trunk and the hauls at twice the width and spacing, before the
# regions are balanced, since the wider wire is faster
create_ndr -name clock_wide -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net [concat [list core_clk [[[$trunk findITerm Y] getNet] getName] [get_name $root_net]] $haul_nets] {
  assign_ndr -ndr clock_wide -net $net
}

# Build a tree below every tap, below the ungated branch and on cfg_clk
set tap_nets {}
dict for {label tap} $taps {
  lappend tap_nets [[$tap findITerm Y] getNet]
}
lappend tap_nets [[$ungated findITerm Y] getNet]
set cfg_net [[[find_instance u_clock_root.u_mux_cfg.u_mux] findITerm Y] getNet]
lappend tap_nets $cfg_net
# Build the trees with the wire values of M2 and M3, where the leaf nets route, so that
# the leaves are sized for the slew that the routed wires give
set_wire_rc -clock -layers {M2 M3}
set options {}
if {[info exists ::cts_options]} {
  set options $::cts_options
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $::env(CTS_BUF_CELLS) -root_buf $::env(CTS_TRUNK_CELL) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$options
set_propagated_clock [all_clocks]

# Balance with the wire values of M5, where the trunk, the hauls and the upper tree levels
# route. The kit's clock estimate of 51 ohm/um is that of the lowest layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Upsize the tree buffers that leave a slow edge at their loads
size_tree_buffers $::env(CLOCK_SLEW_LIMIT) -placement

# Head the cfg_clk tree with a buffer of its own, so that it can be delayed like a region
lassign [[find_instance u_clock_root.u_mux_cfg.u_mux] getLocation] x y
insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -net [get_nets [$cfg_net getName]] \
  -location [list [um $x] [um $y]] -buffer_name clock_tap_cfg -net_name clock_tap_cfg

# Balance the branches to one insertion delay, cfg_clk included, so that the crossings
# between the clocks see little skew
balance_branches -placement
detailed_placement

# Hang each SRAM on the leaf net of its region whose driver lies nearest its clock pin
set sinks [clock_sinks]
foreach {sram label} $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - px py
  set best ""
  set best_distance 1e18
  foreach iterm [dict get $sinks $label] {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "SRAM %s on %s, driver %.1f um away" [$sram getName] [$best getName] [um $best_distance]]
}

# Read the constraints again, now that port budgets can follow the mean clock arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/cts_tree_built.rpt
report_layout cts_unrepaired

# Reorder each scan chain so that registers on one leaf net follow each other. A shift path
# between two leaves of the tree sees the derates on both branches below their common
# point and needs hold buffers; one between registers of a leaf shares its whole clock
# path. Leaves keep the order in which the chain first reached them, and a synchronizer
# keeps its two stages together.
proc scan_successor {net} {
  set nets [list $net 0]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm $inverted
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm $inverted
      } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet] $inverted
      } elseif {[string match INV* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

proc reorder_chain {index} {
  set block [ord::get_db_block]
  set head [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set net $head
  while {1} {
    lassign [scan_successor $net] next inverted
    if {$next eq "" || [llength [scan_successor $net]] != 2 || $inverted} {
      error "scan chain $index: no single upright successor after [$net getName]"
    }
    if {[string match *dbBTerm* $next]} {
      set tail $next
      break
    }
    set flop [$next getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Group by leaf net, a synchronizer's stages as one unit
  set order {}
  set units {}
  set position 0
  foreach flop $flops {
    set name [$flop getName]
    if {[string match *.stage2* $name]} {
      continue
    }
    set unit [list $flop]
    if {[string match *.stage1* $name]} {
      lappend unit [$block findInst [string map {.stage1 .stage2} $name]]
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $order $leaf]} {
      dict set order $leaf [incr position]
    }
    lappend units [list [dict get $order $leaf] [llength $units] $unit]
  }
  set ordered [join [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] {lindex $entry 2}]]
  if {[llength $ordered] != [llength $flops]} {
    error "scan chain $index: [llength $ordered] of [llength $flops] registers reordered"
  }

  # Stitch again from the net that fed the first register: each SI from the QN of the
  # register before it, and the output port from the last
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_driver [[$tail getNet] getFirstOutput]
  if {$out_driver ne "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set input [[$out_driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $tail disconnect
    $tail connect $net
  }
  return [list [llength $flops] [dict size $order]]
}

set total_flops 0
set total_leaves 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lassign [reorder_chain $index] flops leaves
  incr total_flops $flops
  incr total_leaves $leaves
}
puts "Scan chains: $total_flops registers reordered over $total_leaves leaf groups"

# Remove the buffers and inverters that the old chain order left without loads
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr dropped
    }
  }
}
puts "Scan chains: $dropped buffers and inverters left without loads removed"

# Hold the balanced tree, its nets included, while the data paths are repaired
hold_clock_tree

# Repair slew, and setup and hold in both modes at both corners, keeping some hold in hand
# for the routes
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
connect_supplies
check_supplies

# Report
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/cts_clock.rpt
report_layout cts
write_stage cts
