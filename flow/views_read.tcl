# Read-back of one hand-off view

set kind $::env(VIEWS_READ)
if {$kind ni {lef liberty spef}} {
  error "no read-back of kind $kind"
}
set view $::env(VIEWS_FILE)
set table [open $::env(VIEWS_TABLE) w]
puts "views: reading the $kind view $view"

proc plain {name} {
  string map {\\ ""} $name
}

# Read the abstract on the kit's technology and list the cell's size, pins and obstructions
if {$kind eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $view
  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster raisin_voq]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq "NULL"} {
    error "the LEF holds no cell raisin_voq"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $table [format "size %.3f %.3f class %s" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [$master getType]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          continue
        }
        puts $table [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [plain [$mterm getName]] [$mterm getIoType] \
          [$mterm getSigType] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      puts $table [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# Read the timing model alone and list the cell's pins and time unit
if {$kind eq "liberty"} {
  read_liberty $view
  set cells [get_lib_cells -quiet */raisin_voq]
  if {[llength $cells] != 1} {
    error "the Liberty file holds [llength $cells] cells raisin_voq"
  }
  set cell [lindex $cells 0]
  puts $table "cell [get_full_name $cell] area [get_property $cell area]"
  foreach pin [get_lib_pins -of_objects $cell] {
    puts $table "pin [get_name $pin] [get_property $pin direction]"
  }
  puts $table "time_unit [sta::unit_scale time]"
}

# Link the netlist on this corner's views, read the mode's constraints and the parasitics,
# and time the block
if {$kind eq "spef"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design raisin_voq
  read_sdc $::env(VIEWS_SDC)
  read_spef $view

  # List the drivers without parasitics with their load count. A dangling output, such as
  # an adder's unused carry, has no wire and so no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [llength [split $name]] > 1} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts $table "unread $name"
      continue
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $table "unannotated $name loads $loads"
  }
  puts $annotation
  foreach port [get_ports *] {
    puts $table "port [get_full_name $port] [get_property $port direction]"
  }
  puts $table [format "setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $table [format "hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

close $table
puts "views: listed the $kind view in $::env(VIEWS_TABLE)"
