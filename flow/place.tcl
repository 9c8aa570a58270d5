# Placement of raisin_voq

source flow/common.tcl
read_stage scan
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Apply the layout tool's own placement settings
hook place

# Model the clock ahead of the tree. The regional gates sit at the root and are clocked
# 250 ps before the leaf registers, which leaves their enables that much less time. A
# latency on a gate's clock pin also holds for every register behind it, so the gate
# outputs get the leaf latency back. Ideal clocks have no slew, so 40 ps stands in for
# the tree's.
set_clock_latency 250 [get_clocks {core_clk cfg_clk}]
set_clock_latency 0 [get_pins *.u_icg/CLK]
set_clock_latency 250 [get_pins *.u_icg/GCLK]
set_clock_transition 40 [get_clocks {core_clk cfg_clk}]

# Buffer the ports
buffer_ports

# First global placement, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Find the clock domain of a flop: follow its clock back to the test multiplexer
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no clock source for [$inst getName]"
    }
    set source [$driver getInst]
    set name [string map {\\ ""} [$source getName]]
    if {[string match u_clock_root.u_mux_core.* $name]} {
      return core
    }
    if {[string match u_clock_root.u_mux_cfg.* $name]} {
      return cfg
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
}

# Group the scan flops by domain. A synchronizer's two stages stay one unit, so that no
# chain ends on a first stage and its first stage feeds only the second.
set units {core {} cfg {}}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if {[string match *.stage2* $name]} {
    continue
  }
  set unit [list $inst]
  if {[string match *.stage1* $name]} {
    set second [$block findInst [string map {.stage1 .stage2} $name]]
    if {$second eq "NULL"} {
      error "no second stage for $name"
    }
    lappend unit $second
  }
  dict lappend units [clock_domain $inst] $unit
}

# Share the chains between the domains by their flop counts
set cfg_count [llength [join [dict get $units cfg]]]
set cfg_chains [expr {max(1, round($::env(SCAN_CHAINS) * double($cfg_count) / $scan_flops))}]
set chain_counts [dict create core [expr {$::env(SCAN_CHAINS) - $cfg_chains}] cfg $cfg_chains]

# Order each domain by location: split it into vertical stripes of equal count, one chain
# a stripe, that runs north in the stripe's west half and back south in its east half
set chains {}
dict for {domain members} $units {
  set count [dict get $chain_counts $domain]
  set placed [lsort -integer -index 0 [lmap unit $members {
    concat [[lindex $unit 0] getLocation] [list $unit]
  }]]
  set size [expr {double([llength $placed]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $placed [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set flops [join [lmap entry [concat $north $south] {lindex $entry 2}]]
    lappend chains [list [lindex $stripe 0 0] $domain $flops]
  }
}

set stitched [llength [join [lmap chain $chains {lindex $chain 2}]]]
if {$stitched != $scan_flops} {
  error "$stitched of $scan_flops scan flops are in chains"
}

# Stitch the chains, west to east on scan_in and scan_out. SDFH has only QN, so each
# chain inverts at every stage.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
  }
  $iterm getNet
}
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain x domain flops
  set net [port_net scan_in\[$index\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  set scan_out [$block findBTerm scan_out\[$index\]]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  puts "Chain $index: $domain, [llength $flops] flops"
  incr index
}

# Buffer the scan inputs, which had no loads when the ports were buffered
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [string map {[ \\[ ] \\]} scan_in\[$index\]]] \
    -buffer_name scan_in_buffer -net_name scan_in_chain
}

# Buffer scan_en and the other high-fanout nets, then repair slew and load
repair_design -case_ports

# Place again around the chains and buffers
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup and legalize
repair_timing -setup
detailed_placement

# Check the placement, the macros and the supplies of the new cells
check_placement
check_macros
connect_supplies
check_supplies

# Report
estimate_parasitics -placement
report_stage place

write_stage place

# Estimate congestion with a trial global route, which is not kept
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
