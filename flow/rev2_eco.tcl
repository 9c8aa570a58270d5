# Revision 2 functional ECO of raisin_voq

source flow/common.tcl
source flow/clocks.tcl
source flow/rev2_common.tcl
read_corners
read_db $::env(REV2_START)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Database name of a netlist name, with its brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# A cell that repeats its input: a buffer, or an inverter, which repairs use in pairs
proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    return buffer
  }
  if {[string match INV* $name]} {
    return inverter
  }
  return ""
}

# A boundary of the logic: a register, clock gate or macro, which holds its output
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

# The source of a net through buffers and inverters: a port, a boundary cell's output pin,
# or a logic cell, with the nets on the way that carry the source's own polarity
proc net_source {net} {
  set chain [list $net 0]
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [list port [string map {\\ ""} [$bterm getName]]] [same_polarity $chain $inverted]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      set source [list register [string map {\\ ""} [$inst getName]] [[$driver getMTerm] getName]]
      return [list $source [same_polarity $chain $inverted]]
    }
    set kind [repeater_kind $inst]
    if {$kind eq ""} {
      return [list [list logic $inst] {}]
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    lappend chain $net $inverted
  }
}

# The nets of a chain, nearest first, with the polarity of its source at the far end
proc same_polarity {chain inverted} {
  set nets {}
  foreach {net parity} $chain {
    if {$parity == $inverted} {
      lappend nets $net
    }
  }
  return $nets
}

# Where the old logic behind a pin meets each boundary signal: a dictionary from the
# signal, as the copy names it, to the nearest net on which the old logic reads it with
# its own polarity
proc old_boundary {iterm} {
  set found {}
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    lassign [net_source $net] source carriers
    switch [lindex $source 0] {
      port -
      register {
        set key [join $source :]
        if {![dict exists $found $key]} {
          dict set found $key [lindex $carriers 0]
        }
      }
      logic {
        set inst [lindex $source 1]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

# The net that carries a boundary signal at its source. An input port is read behind its
# buffer, which sign-off wants between each port and the logic.
proc boundary_net {signal} {
  set block [ord::get_db_block]
  set parts [split $signal :]
  if {[lindex $parts 0] eq "port"} {
    set bterm [$block findBTerm [db_name [lindex $parts 1]]]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [lindex $parts 1]]
    }
    set net [$bterm getNet]
    foreach load [$net getITerms] {
      if {[repeater_kind [$load getInst]] eq "buffer"} {
        return [[[$load getInst] findITerm Y] getNet]
      }
    }
    error "port [lindex $parts 1] has no buffer"
  }
  set inst [find_instance [lindex $parts 1]]
  set iterm [$inst findITerm [lindex $parts 2]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco2_[string map {. _ [ _ ] _ $ _} [lindex $parts 1]]_[lindex $parts 2]"]
    $iterm connect $net
  }
  return $net
}

# Read the copy: the changed endpoints, then the cells of their new logic
set endpoints {}
set cells {}
set copy [open $::env(REV2_CONES)]
while {[gets $copy line] >= 0} {
  set words [lassign $line kind]
  if {$kind eq "endpoint"} {
    lappend endpoints $words
  } elseif {$kind eq "cell"} {
    lappend cells $words
  } else {
    error "cannot read the copy: $line"
  }
}
close $copy
puts "ECO: [llength $endpoints] changed registers, [llength $cells] cells to copy"

# Keep each start cell's master, and free the rows of filler
set start_masters [cell_masters]
remove_fillers
global_route -start_incremental

# Find where the old logic of each changed register reads its boundary signals
set boundaries {}
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint register pin
  set iterm [[find_instance $register] findITerm $pin]
  dict set boundaries $register [old_boundary $iterm]
  dict set old_nets $register [$iterm getNet]
}
puts "ECO: old logic traced behind [dict size $boundaries] registers"

# Copy the cells, each boundary signal read where the old logic of its register read it
set touched {}
set places {}
set new_insts {}
set owners {}
set reused 0
foreach cell $cells {
  set pins [lassign $cell name master_name owner]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  dict set owners $name $owner
  foreach pin $pins {
    regexp {^([^=]+)=(.*)$} $pin -> pin_name reference
    if {[string match net:* $reference]} {
      set net_name [string range $reference 4 end]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    } elseif {[dict exists $boundaries $owner $reference]} {
      set net [dict get $boundaries $owner $reference]
      incr reused
    } else {
      set net [boundary_net $reference]
    }
    [$inst findITerm $pin_name] connect $net
    dict set touched [$net getName] 1
  }
}
connect_supplies
puts "ECO: [llength $new_insts] cells copied, $reused boundary pins read on the old logic's nets"

# Move each changed register onto its new logic
foreach endpoint $endpoints {
  lassign $endpoint register pin reference
  set iterm [[find_instance $register] findITerm $pin]
  $iterm disconnect
  if {[string match net:* $reference]} {
    set net [$block findNet [string range $reference 4 end]]
  } else {
    set net [boundary_net $reference]
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
write_db $::env(RESULTS_DIR)/copy.odb

# Sweep the gates left without loads, from the old inputs of the changed registers back
set removed 0
set removed_names {}
set destroyed {}
set nets [dict values $old_nets]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $destroyed $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
        dict set touched [[$input getNet] getName] 1
      }
    }
    lappend removed_names [string map {\\ ""} [$inst getName]]
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "ECO: $removed gates swept"
set removed_file [open $::env(RESULTS_DIR)/removed_cells.txt w]
puts $removed_file [join [lsort $removed_names] \n]
close $removed_file
write_db $::env(RESULTS_DIR)/sweep.odb

# Start each new cell at the mean of the centres of its nets, each centre taken over the
# net's other pins, with the new cells' own places taken again in each round. A cell that
# joins no placed pin starts at the register that it feeds.
set anchors {}
foreach inst $new_insts {
  set owner [find_instance [dict get $owners [$inst getName]]]
  set net_anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set moving {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $start_masters [$other_inst getName]]} {
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      } else {
        lappend moving $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
    if {$count || [llength $moving]} {
      lappend net_anchors [list $sum_x $sum_y $count $moving]
    }
  }
  dict set anchors $inst $net_anchors
  dict set places $inst [$owner getLocation]
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach anchor [dict get $anchors $inst] {
      lassign $anchor net_x net_y count moving
      foreach other $moving {
        lassign [dict get $places $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr count
      }
      set sum_x [expr {$sum_x + $net_x / $count}]
      set sum_y [expr {$sum_y + $net_y / $count}]
      incr nets
    }
    if {$nets} {
      dict set next $inst [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
    } else {
      dict set next $inst [dict get $places $inst]
    }
  }
  set places $next
}

# Legalize the new cells with every start cell locked
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
place_new_cells $start_masters

# Report how far legalizing moved the new cells from their start
set total 0.0
set farthest 0.0
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "ECO: new cells legalized %.2f um from their start on average, %.2f um at most" \
  [expr {$total / [llength $new_insts]}] $farthest]
write_db $::env(RESULTS_DIR)/place.odb

# Route the nets whose pins changed
route_changed_nets [dict keys $touched] rev2_route
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
