# Revision 2 ECO procedures

# Each cell's master, by name
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the cells that are new or resized since $masters with every other cell locked,
# and return the names of the nets on them
proc place_new_cells {masters} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  return [dict keys $changed]
}

# Route again the nets named in $names, after global_route -start_incremental, with the
# clock nets held as special nets, whose wires the router keeps as they are. Routed nets
# otherwise move to make way for new ones, and the tree's slew has no room for that.
# Signal nets stay free, because with every net held some new pins had no way in.
proc route_changed_nets {names stage} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unrouted
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "ECO: $unrouted nets to route, [llength $held] clock nets held"
  set list [open $::env(RESULTS_DIR)/${stage}_nets.txt w]
  puts $list [join [lsort $names] \n]
  close $list
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
  foreach net $held {
    $net clearSpecial
  }
}
