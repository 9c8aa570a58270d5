# Picture of the placed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def

# Draw the cells and macros, and colour the registers of each unit: ingress managers
# green, crossbar yellow, egress queues cyan, matcher magenta, register block red
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  set group 0
  foreach pattern {g_port*u_ingress*_DFF* u_crossbar*_DFF* g_port*u_egress*_DFF* u_matcher*_DFF* u_reg_block*_DFF*} {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  gui::clear_selections
  save_image -width $::env(PICTURE_WIDTH) $::env(REPORTS_DIR)/placed.png
}
gui::show draw_placement false
