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

# Use a stronger SLVT gate for every region. SLVT shortens the enable setup at the slow
# corner by about 6 ps, and the ICGx2 that synthesis gives left an edge over 100 ps at the
# haul buffers of a gate with seven hauls.
foreach gate $gates {
  replace_cell [get_cells [string map {\\ ""} [$gate getName]]] $::env(CTS_GATE_CELL)
}

# Drive each regional gate's enable from the SLVT cell of twice the strength. The enable
# from an ingress pin has about 160 ps to reach its gate, and timing repair leaves a gate's
# enable alone, as it is a clock gating check.
foreach gate $gates {
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set faster [string map {x1_ x2_ _75t_L _75t_SL} $master]
  if {$faster ne $master && [get_lib_cells -quiet */$faster] ne ""} {
    replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $faster
    puts "Gate [gate_label $gate]: enable driver $master replaced by $faster"
  }
}

# Pack each fixed row of gates and enable drivers again around its centre, one site apart,
# since the larger gates overlap their neighbours
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row_y [lsort -unique [lmap gate $gates {lindex [$gate getLocation] 1}]] {
  set row_cells {}
  foreach gate $gates {
    set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    foreach inst [list $gate [expr {$driver eq "NULL" ? "" : [$driver getInst]}]] {
      if {$inst ne "" && [lindex [$inst getLocation] 1] == $row_y} {
        lappend row_cells [list [lindex [$inst getLocation] 0] $inst]
      }
    }
  }
  set row_cells [lmap entry [lsort -integer -index 0 $row_cells] {lindex $entry 1}]
  set left [lindex [[lindex $row_cells 0] getLocation] 0]
  set right [[[lindex $row_cells end] getBBox] xMax]
  set width [expr {-$site}]
  foreach inst $row_cells {
    incr width [expr {[[$inst getMaster] getWidth] + $site}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && [lindex [$inst getLocation] 1] == $row_y &&
        [lsearch -exact $row_cells $inst] < 0} {
      lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set at [expr {$left + $site * (($right - $left - $width) / 2 / $site)}]
  foreach inst $row_cells {
    set cell_width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$at < $high && $at + $cell_width > $low} {
        set at [expr {$left + $site * int(ceil(($high - $left) / double($site)))}]
      }
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    incr at [expr {[[$inst getMaster] getWidth] + $site}]
  }
  puts "Gate row at [um $row_y] um: [llength $row_cells] cells packed again over [um $width] um"
}

# Use the SLVT multiplexers of the same size on both clocks, ahead of the trunk
foreach name {u_clock_root.u_mux_core.u_mux u_clock_root.u_mux_cfg.u_mux} {
  set inst [find_instance $name]
  replace_cell [get_cells $name] [string map {_75t_L _75t_SL} [[$inst getMaster] getName]]
}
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

# Cut a list of sinks {x y pin} into groups of at most $size sinks and at most $span
# across, by halving along the longer side at the median
proc cluster_sinks {sinks size span} {
  set count [llength $sinks]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1 || ($count <= $size && max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$height > $width ? 1 : 0}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$count / 2}]
  return [concat [cluster_sinks [lrange $sorted 0 $half-1] $size $span] \
    [cluster_sinks [lrange $sorted $half end] $size $span]]
}

# Drive each group from a buffer at its center, and return the buffers as sinks
proc buffer_groups {groups cell name} {
  set block [ord::get_db_block]
  set buffers {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend buffers [list $x $y [iterm_pin [$inst findITerm A]]]
  }
  return $buffers
}

# Build the lower two levels of a tree on a net: a leaf buffer for each compact group of
# registers, and a middle buffer for each compact group of leaf buffers. The tree builder's
# binary trees took four levels below a tap for an ingress port, whose registers spread
# over most of the die, and about 180 ps at the slow corner.
proc build_levels {net} {
  $net setSigType CLOCK
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [[$iterm getInst] getLocation] [list [iterm_pin $iterm]]]
    }
  }
  set leaves [buffer_groups [cluster_sinks $sinks $::env(CTS_LEAF_SIZE) [dbu $::env(CTS_LEAF_SPAN)]] \
    $::env(CTS_LEAF_CELL) clock_leaf]
  set middles [buffer_groups [cluster_sinks $leaves $::env(CTS_MIDDLE_FANOUT) [dbu $::env(CTS_MIDDLE_SPAN)]] \
    $::env(CTS_MIDDLE_CELL) clock_middle]
  puts [format "Tree on %s: %d registers, %d leaf buffers, %d middle buffers" [$net getName] \
    [llength $sinks] [llength $leaves] [llength $middles]]
  return $middles
}

# Build each region's tree, and haul its clock from the gate to a tap beside each group of
# middle buffers. An ingress port's registers spread from the west edge over its SRAM
# column to the crossbar, so its middle buffers form several groups, each with a haul of
# its own. A strong buffer beside the gate drives each long wire, and the tap at the far
# end drives its middle buffers.
proc haul_groups {net label gx gy} {
  global haul_nets
  set block [ord::get_db_block]
  set middles [build_levels $net]
  set groups [cluster_sinks $middles $::env(CTS_TAP_FANOUT) [dbu $::env(CTS_TAP_SPAN)]]
  foreach group $groups suffix {a b c d e f g h i j k l} {
    if {$group eq ""} {
      continue
    }
    if {$suffix eq ""} {
      error "tree $label: more than 12 tap groups"
    }
    set branch $label[expr {[llength $groups] > 1 ? $suffix : ""}]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set tap [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [lmap sink $group {lindex $sink 2}] \
      -location [list [um $x] [um $y]] -buffer_name clock_tap_$branch -net_name clock_tap_$branch]
    set tap [$block findInst [get_full_name $tap]]
    [[$tap findITerm Y] getNet] setSigType CLOCK
    set length [expr {abs([um $x] - [um $gx]) + abs([um $y] - [um $gy])}]

    # Repeat a long haul at equal steps, one repeater for each CTS_HAUL_REPEAT of length
    # after the first, since one buffer left a slow edge at the far end of the longest ones
    set far [$tap findITerm A]
    set repeaters [expr {int(ceil(double($length) / $::env(CTS_HAUL_REPEAT))) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set rx [expr {$x + ($gx - $x) * $step / ($repeaters + 1)}]
      set ry [expr {$y + ($gy - $y) * $step / ($repeaters + 1)}]
      insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [iterm_pin $far] \
        -location [list [um $rx] [um $ry]] \
        -buffer_name clock_repeat_$branch -net_name clock_repeat_$branch
      lappend haul_nets [[$far getNet] getName]
      set far [[[$far getNet] getFirstOutput] getInst]
      set far [$far findITerm A]
    }
    insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [iterm_pin $far] \
      -location [list [um $gx] [um $gy]] -buffer_name clock_haul_$branch -net_name clock_haul_$branch
    lappend haul_nets [[$far getNet] getName]
    puts [format "Haul %-5s %2d middle buffers, tap at (%.1f, %.1f), %.0f um from the root" $branch \
      [llength $group] [um $x] [um $y] $length]
  }
}

set haul_nets {}
foreach gate $gates {
  lassign [$gate getLocation] gx gy
  haul_groups [[$gate findITerm GCLK] getNet] [gate_label $gate] $gx $gy
}

# Build the ungated branch and cfg_clk alike. Their registers (reset synchronizers, the
# register block and the core copies of its registers) spread over the die too, and one
# tap net over all of them left edges of up to 250 ps.
lassign [$ungated getLocation] gx gy
haul_groups [[$ungated findITerm Y] getNet] core $gx $gy
set cfg_mux [find_instance u_clock_root.u_mux_cfg.u_mux]
set cfg_net [[$cfg_mux findITerm Y] getNet]
lassign [$cfg_mux getLocation] gx gy
haul_groups $cfg_net cfg $gx $gy
detailed_placement

# Give the trunk and the hauls a rule of twice the width and spacing, before the regions
# are balanced. The router draws their wires at each layer's default width all the same
# (TAPER on every segment of the routed DEF), so the ECO stage's clock slew repair puts
# repeaters on the long ones.
create_ndr -name clock_wide -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net [concat [list core_clk [[[$trunk findITerm Y] getNet] getName] [get_name $root_net]] $haul_nets] {
  assign_ndr -ndr clock_wide -net $net
}

set_propagated_clock [all_clocks]

# Balance with the wire values of M5, where the trunk, the hauls and the upper tree levels
# route. The kit's clock estimate of 51 ohm/um is that of the lowest layers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Upsize the tree buffers that leave a slow edge at their loads
size_tree_buffers $::env(CLOCK_SLEW_LIMIT) -placement

# Head the cfg_clk tree with a buffer of its own, so that it can be delayed like a region
lassign [[find_instance u_clock_root.u_mux_cfg.u_mux] getLocation] x y
insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net [get_nets [$cfg_net getName]] \
  -location [list [um $x] [um $y]] -buffer_name clock_tap_cfg -net_name clock_tap_cfg

# Balance the branches to one insertion delay, cfg_clk included, so that the crossings
# between the clocks see little skew
balance_branches -placement
detailed_placement

# Clock each SRAM from a buffer of its own beside its clock pin, on the tap net of the
# middle buffer of its region that lies nearest. The macro is then clocked at the time of
# the middle buffers' outputs, one buffer ahead of the registers: its 50 ps hold time
# otherwise took two or three hold buffers on each data input at the fast corner, and its
# setup time leaves room.
set sinks [clock_sinks]
foreach {sram label} $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] - px py
  set best ""
  set best_distance 1e18
  set middles {}
  foreach iterm [dict get $sinks $label] {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set middle [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    dict set middles [$middle getName] $middle
  }
  foreach middle [dict values $middles] {
    lassign [$middle getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $middle
      set best_distance $distance
    }
  }
  set tap_net [[$best findITerm A] getNet]
  $pin connect $tap_net

  # Delay the macro clock by one more buffer where the layout names a cell for it
  # The delay buffer sits beside the clock pin and brings it inside the registers' skew
  # window at the slow corner, which costs less hold repair at the macro inputs than
  # clocking the macro as a register. The first buffer then sits beside the middle buffer,
  # so that the tap net keeps no long branch and the strong buffer drives the wire.
  set first_x $px
  set first_y $py
  if {$::env(CTS_SRAM_DELAY_CELL) ne ""} {
    set delay [insert_buffer -buffer_cell $::env(CTS_SRAM_DELAY_CELL) -load_pins [iterm_pin $pin] \
      -location [list [um $px] [um $py]] -buffer_name clock_sram_delay -net_name clock_sram_delay]
    set delay_inst [$block findInst [get_full_name $delay]]
    [[$delay_inst findITerm Y] getNet] setSigType CLOCK
    set pin [$delay_inst findITerm A]
    lassign [$best getLocation] first_x first_y
  }
  set buffer [insert_buffer -buffer_cell $::env(CTS_LEAF_CELL) -load_pins [iterm_pin $pin] \
    -location [list [um $first_x] [um $first_y]] -buffer_name clock_sram -net_name clock_sram]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts [format "SRAM %s on tap net %s, beside middle buffer %s %.1f um away" [$sram getName] \
    [$tap_net getName] [$best getName] [um $best_distance]]
}
detailed_placement

# Read the constraints again, now that port budgets can follow the mean clock arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/cts_tree_built.rpt
report_layout cts_unrepaired

# Reorder each scan chain so that registers on one leaf net follow each other, and leaves
# of one middle buffer and middle buffers of one tap follow each other. A shift path
# between two leaves of the tree sees the derates on both branches below their common
# point and needs hold buffers; one between registers of a leaf shares its whole clock
# path. Each group keeps the order in which the chain first reached it, and a
# synchronizer keeps its two stages together.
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

# Names of the clock nets above a register, from the tap net down to its leaf net, as a
# list of $depth names. A net without a buffer above it repeats.
proc tree_path {net depth} {
  set path [list [$net getName]]
  while {[llength $path] < $depth} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set path [linsert $path 0 [$net getName]]
  }
  return $path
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
    set keys {}
    foreach net [tree_path [[$flop findITerm CLK] getNet] 3] {
      if {![dict exists $order $net]} {
        dict set order $net [incr position]
      }
      lappend keys [dict get $order $net]
    }
    lappend units [list {*}$keys [llength $units] $unit]
  }
  set ordered [join [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
    [lsort -integer -index 3 $units]]]] {lindex $entry 4}]]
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
puts "Scan chains: $total_flops registers reordered over $total_leaves tree groups"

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
