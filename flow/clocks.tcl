# Corner and clock procedures

# Read the technology, the cells and macros, and the slow and fast views. The SRAM has a
# typical view only, which serves both corners.
proc read_corners {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  set ::slow_libs $::env(LIB_FILES)
  set ::fast_libs [concat [lsearch -all -inline -not $::env(FAST_LIB_FILES) *fakeram*] \
    [lsearch -all -inline $::env(LIB_FILES) *fakeram*]]
  foreach lib [lsort -unique [concat $::slow_libs $::fast_libs]] {
    read_liberty $lib
  }
}

# Read the constraints of both modes, and time each mode at both corners. The port
# budgets take their reference registers scene by scene, so the constraints are read
# again once the scenes stand.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {[llength [sta::scenes]] < 4} {
    foreach mode {func shift} {
      define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  }
}

# Read a saved stage in both modes at both corners. Behind a built tree the constraints
# count port budgets from the mean clock arrival, so the tree flag is set first.
proc read_stage_corners {name tree_built} {
  read_corners
  read_db $::env(RESULTS_DIR)/$name.odb
  set ::clock_tree_built $tree_built
  read_modes
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Short name of a regional gate: ing0 to ing7, egr0 to egr7, mx
proc gate_label {gate} {
  set name [string map {\\ ""} [$gate getName]]
  if {[regexp {g_gate_(ing|egr)\[(\d)\]} $name -> kind port]} {
    return $kind$port
  }
  return mx
}

# The 17 regional gates, ordered by label
proc regional_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_root.* [$inst getName]]} {
      lappend gates [list [gate_label $inst] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $gates] {lindex $entry 1}]
}

# Name the clock region of a sink: its regional gate, the ungated core branch (core) or cfg.
# Walk the clock net back through the tree's buffers to a gate or a clock multiplexer. By
# branch, a gated region that has two taps is told apart by the tap.
proc clock_region {iterm {by region}} {
  set net [$iterm getNet]
  set branch ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set name [string map {\\ ""} [$source getName]]
    if {$by eq "middle" && [string match clock_middle* $name]} {
      return $name
    }
    if {$branch eq ""} {
      regexp {^clock_tap_((?:ing|egr)[0-9][a-l]?|mx[a-l]?|core[a-l]?|cfg[a-l]?)} $name -> branch
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      if {$by eq "branch" && $branch ne ""} {
        return $branch
      }
      return [gate_label $source]
    }
    if {[string match u_clock_root.u_mux_core.* $name]} {
      return core
    }
    if {[string match u_clock_root.u_mux_cfg.* $name]} {
      return cfg
    }
    set net [[$source findITerm A] getNet]
  }
  return none
}

# Clock pins of the registers and macros, by region or by branch
proc clock_sinks {{by region}} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      dict lappend sinks [clock_region $iterm $by] $iterm
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at a pin, in ps, at one corner
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc iterm_pin {iterm} {
  get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Mean late arrival at the registers of each region at one corner, from a sample of each
proc region_means {sinks scene {sample 60}} {
  set means {}
  dict for {region iterms} $sinks {
    if {$region eq "none"} {
      continue
    }
    set flops {}
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend flops $iterm
      }
    }
    if {![llength $flops]} {
      continue
    }
    set step [expr {max(1, [llength $flops] / $sample)}]
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $flops]} {incr i $step} {
      set sum [expr {$sum + [rise_arrival [iterm_pin [lindex $flops $i]] $scene]}]
      incr count
    }
    dict set means $region [expr {$sum / $count}]
  }
  return $means
}

# Registers that capture a flit input pin, reached from the pin through buffers and
# inverters only
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^ing_(valid|sof|data|egress|class)} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {DFF|^SDF} $master]} {
          dict set registers [$inst getName] 1
        }
      }
    }
  }
  return $registers
}

# Mark every buffer and net of the clock network dont_touch, from the register clock
# pins up to the clock pins, so that repairs neither resize the tree nor buffer its long
# wires
proc hold_clock_tree {} {
  set cells {}
  set nets {}
  dict for {region iterms} [clock_sinks] {
    foreach iterm $iterms {
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] 1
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
          dict set cells [string map {\\ ""} [$inst getName]] 1
        } else {
          break
        }
        set net [$input getNet]
      }
    }
  }
  set_dont_touch [get_cells [dict keys $cells]]
  set_dont_touch [get_nets [lmap name [dict keys $nets] {string map {\\ "" [ \\[ ] \\]} $name}]]
  puts "Clock tree: [dict size $cells] buffers and [dict size $nets] nets held"
}

# Upsize the tree buffers whose loads see an edge slower than the limit, in a few rounds,
# since a larger buffer loads the one above it more. The tree builder's own estimate of
# the leaf slew is a third of what the timer finds on the same wires, and the routed
# leaves come out about a tenth slower than the placement estimate, so the limit is set
# below the one that the edges must meet.
proc size_tree_buffers {limit estimate} {
  set sizes $::env(CTS_BUF_CELLS)
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics $estimate
    set slow {}
    set seen {}
    dict for {region iterms} [clock_sinks] {
      foreach iterm $iterms {
        set net [$iterm getNet]
        while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set inst [$driver getInst]
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [get_property [iterm_pin $load] slew_max] > $limit} {
              dict set slow [$inst getName] $inst
              break
            }
          }
          set net [[$inst findITerm A] getNet]
        }
      }
    }
    set resized 0
    dict for {name inst} $slow {
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      set cell [get_cells [string map {\\ ""} $name]]
      unset_dont_touch $cell
      replace_cell $cell [lindex $sizes $index+1]
      incr resized
    }
    puts "Tree sizing round $round: [dict size $slow] buffers drive edges over $limit ps, $resized upsized"
    if {!$resized} {
      break
    }
  }
}

# Heads of the branches below the gates and multiplexers: the input of each tap buffer
proc branch_heads {{level branch}} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$level eq "middle"} {
      if {[string match clock_middle* [$inst getName]]} {
        dict set heads [string map {\\ ""} [$inst getName]] [$inst findITerm A]
      }
    } elseif {[regexp {^clock_tap_((?:ing|egr)[0-9][a-l]?|mx[a-l]?|core[a-l]?|cfg[a-l]?)} [$inst getName] -> branch]} {
      dict set heads $branch [$inst findITerm A]
    }
  }
  return $heads
}

# Balance the branches, or the middle buffers, to one insertion delay at the slow corner.
# The slowest sets the aim, and every other one gets delay buffers in front of its head, as
# many as its shortfall holds whole buffer delays, rounding up only from 0.6 of a buffer,
# since an added buffer also slows the head a little. On extracted wires (estimate none)
# there is one round, because the nets that the buffers split lose their parasitics.
proc balance_branches {estimate {level branch}} {
  set block [ord::get_db_block]
  set heads [branch_heads $level]
  set sinks [clock_sinks $level]
  set rounds 3
  if {$estimate eq "none"} {
    set rounds 1
  } else {
    estimate_parasitics $estimate
  }
  set means [region_means $sinks func_slow]
  set aim [tcl::mathfunc::max {*}[dict values $means]]

  # Aim the middle buffers at a percentile of their means where the layout sets one
  # The few slowest middle buffers then keep their lead instead of delaying every other
  # one, which lowers the mean leaf arrival that the port budgets count from.
  if {$level eq "middle" && $::env(ECO_BALANCE_PERCENTILE) ne ""} {
    set sorted [lsort -real [dict values $means]]
    set index [expr {int(ceil($::env(ECO_BALANCE_PERCENTILE) / 100.0 * [llength $sorted])) - 1}]
    set aim [lindex $sorted [expr {max(0, $index)}]]
  }
  puts [format "Means by %s before balancing: %s" $level [join [lmap {branch mean} $means {format "%s %.0f" $branch $mean}] ", "]]
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    dict for {branch mean} $means {
      if {![dict exists $heads $branch]} {
        continue
      }
      set head [dict get $heads $branch]
      set tap [$head getInst]
      lassign [$tap getLocation] x y
      set count [expr {int(($aim - $mean) / $::env(CTS_DELAY_STEP) + 0.4)}]
      if {!$count} {
        continue
      }
      unset_dont_touch [get_cells [string map {\\ ""} [$tap getName]]]
      unset_dont_touch [get_nets [string map {\\ ""} [[$head getNet] getName]]]
      for {set i 0} {$i < $count} {incr i} {
        set name clock_delay_[expr {$level eq "middle" ? "middle" : $branch}]
        insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [iterm_pin $head] \
          -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
        incr added
      }
    }
    if {$estimate eq "none"} {
      puts [format "Balance by %s: aim %.1f ps, %d buffers added" $level $aim $added]
      break
    }
    estimate_parasitics $estimate
    set means [region_means $sinks func_slow]
    puts [format "Balance round %d: aim %.1f ps, %d buffers added, now %s" $round $aim $added \
      [join [lmap {branch mean} $means {format "%s %.0f" $branch $mean}] ", "]]
    if {!$added} {
      break
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    hold_clock_tree
  }
}

# Write the clock report: trunk arrival at each regional gate, and insertion delay and
# skew by region and by clock, at both corners
proc report_clock_tree {path} {
  set out [open $path w]
  set gates [regional_gates]
  foreach scene {func_slow func_fast} {
    puts $out "Trunk arrival at the regional gates, $scene corner (ps, from the core_clk pin)"
    set arrivals {}
    foreach gate $gates {
      set at [rise_arrival [get_pins [string map {\\ ""} [$gate getName]]/CLK] $scene]
      lappend arrivals $at
      puts $out [format "  %-5s %7.1f" [gate_label $gate] $at]
    }
    puts $out [format "  range %7.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    puts $out ""
  }

  set sinks [clock_sinks]
  foreach scene {func_slow func_fast} {
    puts $out "Insertion delay by region, $scene corner (ps, late, rising edge at register clock pins)"
    puts $out [format "  %-6s %6s %8s %8s %8s %8s" region sinks min mean max macros]
    set clock_times {core {} cfg {}}
    dict for {region iterms} [lsort -stride 2 -index 0 $sinks] {
      set times {}
      set macro_times {}
      foreach iterm $iterms {
        set at [rise_arrival [iterm_pin $iterm] $scene]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend macro_times [format %.1f $at]
        } else {
          lappend times $at
        }
      }
      dict lappend clock_times [expr {$region eq "cfg" ? "cfg" : "core"}] {*}$times
      puts $out [format "  %-6s %6d %8.1f %8.1f %8.1f   %s" $region [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] $macro_times]
    }
    dict for {clock times} $clock_times {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $out [format "  %s_clk: insertion %.1f to %.1f, mean %.1f, spread %.1f" $clock $low $high \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
    puts $out ""
  }
  # Find the slowest edges at the register clock pins, over every scene
  set slews {}
  dict for {region iterms} $sinks {
    foreach iterm $iterms {
      set pin [iterm_pin $iterm]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > 60.0} {
      incr over
    }
  }
  puts $out [format "Clock pin slew: largest %.1f ps at %s, %d of %d pins over 60 ps" \
    [lindex $slews 0 0] [lindex $slews 0 1] $over [llength $slews]]
  puts $out ""
  close $out
  report_clock_skew >> $path
  report_clock_latency >> $path
  puts "Wrote $path"
}

# Write setup and hold by mode, corner and clock: worst slack, total of the failing ends,
# and their count
proc report_corners {path} {
  set out [open $path w]
  puts $out [format "%-11s %-6s %-9s %10s %12s %8s" scene check clock "wns (ps)" "tns (ps)" failing]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set worst {}
      set total {}
      set count {}
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 1e6] {
        set clock [get_name [$end endpoint_clock]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
        if {![dict exists $count $clock]} {
          dict set total $clock 0.0
          dict set count $clock 0
        }
        if {$slack < 0} {
          dict set total $clock [expr {[dict get $total $clock] + $slack}]
          dict incr count $clock
        }
      }
      foreach clock [lsort [dict keys $worst]] {
        puts $out [format "%-11s %-6s %-9s %10.1f %12.1f %8d" $scene $check $clock [dict get $worst $clock] \
          [dict get $total $clock] [dict get $count $clock]]
      }
    }
  }
  close $out
  puts "Wrote $path"
}

# Write the figures of a stage in both modes: slack by scene and clock, the worst paths,
# and the cell count, area and utilization
proc report_layout {stage} {
  set prefix $::env(REPORTS_DIR)/$stage
  report_corners ${prefix}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > ${prefix}_hold.rpt
  report_checks -path_delay max -to [get_pins *.u_icg/ENA] -group_path_count 17 -format end \
    > ${prefix}_gates.rpt

  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match DECAP* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set summary [open ${prefix}_summary.rpt w]
  puts $summary [format "cells %d, cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
  close $summary
  puts "Wrote ${prefix}_timing.rpt and ${prefix}_summary.rpt"
}
