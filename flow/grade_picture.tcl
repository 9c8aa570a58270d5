# Picture of the 1.2 GHz grade's timing ECO

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(GRADE_DIR)/final.def

# Name the cells that the ECO changed: those whose master differs from revision 2's, fill left out
set start {}
set file [open $::env(GRADE_START_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start [string map {\\ ""} $name] $master
  }
}
close $file
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "picture: [llength $changed] cells changed or added"

# Draw the cells and macros, with the changed cells in red
proc draw_grade {} {
  global changed
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach inst $changed {
    gui::highlight_inst [$inst getName] 4
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_grade false
