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

# Cover each shape to which a held net's non-default rule gives more than its layer's
# spacing, since the router keeps only the layer's spacing to special nets, and return the
# obstructions. Each is the shape grown by the difference and counts as a wire of least
# width, so that the layer's spacing to it makes up the rule's. Tapered paths keep no rule
# spacing and get none.
proc cover_rule_spacing {nets} {
  set block [ord::get_db_block]
  set decoder [odb::dbWireDecoder]
  set obstructions {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }

    # Extra spacing by layer
    set margins {}
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$margin > 0} {
        dict set margins $layer $margin
      }
    }
    if {![dict size $margins]} {
      continue
    }

    # Collect the segments, vias and patches of the paths that keep the rule
    set boxes {}
    set points {}
    set ruled 0
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_VWIRE} {
        set ruled 0
        set last {}
      } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set ruled 0
        set last [dict get $points [$decoder getJunctionValue]]
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set ruled 1
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $point
        if {$ruled && [llength $last]} {
          lassign $last x1 y1
          lassign $point x2 y2
          lappend boxes [list [$decoder getLayer] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        dict set points [$decoder getJunctionId] $last
        if {!$ruled} {
          continue
        }
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } elseif {$ruled && $op == $odb::dbWireDecoder_RECT} {
        lassign $last x y
        lassign [$decoder getRect] x1 y1 x2 y2
        lappend boxes [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }

    # Grow them on the layers with extra spacing
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {![dict exists $margins $layer]} {
        continue
      }
      set margin [dict get $margins $layer]
      set obstruction [odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  return $obstructions
}

# Route again the nets named in $names, after global_route -start_incremental, with the
# clock nets held as special nets, whose wires the router keeps as they are. Routed nets
# otherwise move to make way for new ones, and the tree's slew has no room for that.
# Signal nets stay free, because with every net held some new pins had no way in. Nets
# with a non-default rule are held too, since the trunk and the root carry one without
# the clock type. A net to be routed is never held, or it would stay unrouted.
proc route_changed_nets {names stage} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $net 1
  }
  set held {}
  foreach net [$block getNets] {
    if {([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL") && ![$net isSpecial]
        && ![dict exists $changed $net]} {
      $net setSpecial
      lappend held $net
    }
  }
  set obstructions [cover_rule_spacing $held]
  puts "ECO: [dict size $changed] nets to route, [llength $held] clock nets held,\
    [llength $obstructions] shapes covered to their rule's spacing"
  set list [open $::env(RESULTS_DIR)/${stage}_nets.txt w]
  puts $list [join [lsort $names] \n]
  close $list
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)

  # Take the obstructions off and free the held nets. The router counted each obstruction
  # as a short with its own net, so the rule check writes its report again.
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $held {
    $net clearSpecial
  }
  drt::check_drc -output_file $::env(REPORTS_DIR)/${stage}_drc.rpt
}
