# Floorplan of raisin_voq

source flow/common.tcl
read_kit
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Lay out the SRAM array: eight columns in four face-to-face pairs, each column one port
set macro_master [[find_instance g_port\[0\].u_ingress.u_sram_lo.u_macro] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel 8.0
set pair_width [expr {2 * $macro_width + $channel}]
set array_width [expr {4 * $pair_width}]
set west_strip 20.0

# Size the core for the starting utilization. The band between the macro rows and the
# east strip hold the logic, so both grow by one factor from their planned 72 um and 64 um.
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set fixed_width [expr {$west_strip + $array_width}]
set fixed_height [expr {2 * $macro_height}]
set a [expr {64.0 * 72.0}]
set b [expr {$fixed_width * 72.0 + $fixed_height * 64.0}]
set c [expr {$fixed_width * $fixed_height - $core_area}]
set scale [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the core to whole sites and rows. A row count of 4 modulo 8 puts the pins of the
# flipped north macros on M4 tracks, as the 2.16 um margin does for the south macros.
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_width [expr {$site_width * round(($fixed_width + 64.0 * $scale) / $site_width)}]
set rows [expr {int(round(($fixed_height + 72.0 * $scale) / $row_height))}]
set rows [expr {$rows - ($rows % 8) + 4}]
set core_height [expr {$rows * $row_height}]
set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect > $::env(CORE_ASPECT_MAX)} {
  error "core aspect ratio $aspect is over $::env(CORE_ASPECT_MAX)"
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, east strip %.1f um, band %.1f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width - $fixed_width}] [expr {$core_height - $fixed_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place the macros: u_sram_lo flush with the north edge, u_sram_hi flush with the south edge.
# The west column of each pair is mirrored so that both face the channel, and the north row
# is flipped so that address and control pins sit at the band.
for {set port 0} {$port < 8} {incr port} {
  set pair [expr {$port / 2}]
  set x [expr {$core_left + $west_strip + $pair * $pair_width}]
  if {$port % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set north_orient MX
    set south_orient R0
  } else {
    set north_orient R180
    set south_orient MY
  }
  place_macro -macro_name g_port\[$port\].u_ingress.u_sram_lo.u_macro -exact \
    -location [list $x [expr {$core_top - $macro_height}]] -orientation $north_orient
  place_macro -macro_name g_port\[$port\].u_ingress.u_sram_hi.u_macro -exact \
    -location [list $x $core_bottom] -orientation $south_orient
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Keep rows 2 um from the macros, and drop the row pieces left in the channels
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 10
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 10

# Spread pins along one edge, north to south or west to east, between two coordinates
proc place_edge_pins {names edge layer from to} {
  set die [ord::get_die_area]
  set step [expr {($to - $from) / [llength $names]}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list [lindex $die 0] $at] }
      east  { set location [list [lindex $die 2] $at] }
      south { set location [list $at [lindex $die 1]] }
      north { set location [list $at [lindex $die 3]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# Place the ingress pins on the west edge, port 0 to port 7 from north to south. Every
# ing_valid drives a regional gate enable, so the group sits where the band meets the north
# macro row, the nearest point of the edge to the clock root.
set west_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend west_pins ing_sof\[$port\]
  foreach bit {0 1 2} {
    lappend west_pins ing_egress\[[expr {3 * $port + $bit}]\]
  }
  foreach bit {0 1} {
    lappend west_pins ing_class\[[expr {2 * $port + $bit}]\]
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend west_pins ing_data\[[expr {128 * $port + $bit}]\]
  }
  lappend west_pins ing_credit\[$port\] ing_up\[$port\]
}
set valid_pins [lmap port {0 1 2 3 4 5 6 7} {string cat ing_valid\[$port\]}]
set west_top [expr {$core_top - 1.0}]
set west_bottom [expr {$core_bottom + 1.0}]
set west_step [expr {($west_top - $west_bottom) / ([llength $west_pins] + 8)}]
set valid_at [expr {int(($macro_height + 2.0) / $west_step)}]
set west_pins [linsert $west_pins $valid_at {*}$valid_pins]
place_edge_pins $west_pins west M4 $west_top $west_bottom

# Place the egress pins on the east edge, port 0 northmost. egr_pause loads every entry of
# its queue, so it sits in the middle of the port's data pins.
set east_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend east_pins egr_valid\[$port\] egr_sof\[$port\]
  foreach bit {0 1} {
    lappend east_pins egr_class\[[expr {2 * $port + $bit}]\]
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend east_pins egr_data\[[expr {128 * $port + $bit}]\]
    if {$bit == 63} {
      lappend east_pins egr_pause\[$port\]
    }
  }
  lappend east_pins egr_up\[$port\]
}
place_edge_pins $east_pins east M4 [expr {$core_top - 1.0}] [expr {$core_bottom + 1.0}]

# Place AXI4-Lite and scan on the south edge around the centre, below the register block.
# They cross the south macro row, so they use M5.
set south_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pins scan_in\[$bit\]
}
lappend south_pins test_mode scan_en
foreach name {s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_bresp s_axi_araddr s_axi_rdata s_axi_rresp} width {12 32 4 2 12 32 2} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins $name\[$bit\]
  }
}
lappend south_pins s_axi_awvalid s_axi_awready s_axi_wvalid s_axi_wready s_axi_bvalid s_axi_bready \
  s_axi_arvalid s_axi_arready s_axi_rvalid s_axi_rready
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pins scan_out\[$bit\]
}
set centre [expr {($core_left + $core_right) / 2}]
set half_span [expr {0.5 * [llength $south_pins]}]
place_edge_pins $south_pins south M5 [expr {$centre - $half_span}] [expr {$centre + $half_span}]

# Place clocks and resets at the north edge over the third pair's channel, core_clk in the middle
set root_x [expr {$core_left + $west_strip + 2 * $pair_width + $macro_width + $channel / 2}]
place_edge_pins {cfg_rst_n scan_clk core_clk cfg_clk core_rst_n} north M5 [expr {$root_x - 3.0}] [expr {$root_x + 3.0}]

# Width of a cell, or of its scan twin for a flop, since flops are swapped after the floorplan
proc footprint {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}${flavour}]
  }
  $master getWidth
}

# Place a row of cells centred on x, in the row just below y, past the taps already there,
# and fix them
proc place_row_centered {insts x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $y && [um [$box xMin]] <= $x && [um [$box xMax]] >= $x} {
      if {![info exists best] || [$box yMin] > [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  set row_box [$best getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set site [[$best getSite] getWidth]
  set width 0
  foreach inst $insts {
    incr width [expr {[footprint $inst] + $site}]
  }
  set origin [$row_box xMin]
  set at [expr {$origin + $site * round(([dbu $x] - $width / 2 - $origin) / double($site))}]
  foreach inst $insts {
    set cell_width [footprint $inst]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span left right
      if {$at < $right && $at + $cell_width > $left} {
        set at [expr {$origin + $site * int(ceil(($right - $origin) / double($site)))}]
      }
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $at [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr at [expr {$cell_width + $site}]
  }
  return [um [$row_box yMin]]
}

# Find a regional gate and the cell that drives its enable, which synthesis builds as
# one OR gate. The pair is placed together, so that the ing_valid paths end at the root.
proc gate_pair {name} {
  set gate [find_instance $name]
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getNet] getITermCount] != 2} {
    return [list $gate]
  }
  list [$driver getInst] $gate
}

# Place the clock root cluster at the top of the band, below the clock pins: multiplexers
# and reset synchronizers first, then the ingress gates and mx, then the egress gates
set row_y [expr {$core_top - $macro_height - 2.0}]
set cluster [list \
  [concat [lmap name {u_mux_core.u_select_inv u_mux_core.u_mux u_mux_cfg.u_select_inv u_mux_cfg.u_mux} {
      find_instance u_clock_root.$name
    }] [find_flops u_clock_root.u_rst_core.*] [find_flops u_clock_root.u_rst_cfg.*]] \
  [concat {*}[lmap port {0 1 2 3 4 5 6 7} {gate_pair u_clock_root.g_gate_ing\[$port\].u_gate.u_icg}] \
      [gate_pair u_clock_root.u_gate_mx.u_icg]] \
  [concat {*}[lmap port {0 1 2 3 4 5 6 7} {gate_pair u_clock_root.g_gate_egr\[$port\].u_gate.u_icg}]]]
foreach insts $cluster {
  set row_y [place_row_centered $insts $root_x $row_y]
}

write_stage floorplan
