# Pictures of the placed and routed layouts

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def

# Draw the cells and macros, and colour the registers of each unit: ingress managers
# green, crossbar yellow, egress queues cyan, matcher magenta, register block red. The
# routed picture shows the clock nets instead, which route on M5 to M7.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {$::env(PICTURE_STAGE) eq "final"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  set group 0
  if {$::env(PICTURE_STAGE) eq "final"} {
    set patterns {}
  } else {
    set patterns {g_port*u_ingress*_DFF* u_crossbar*_DFF* g_port*u_egress*_DFF* u_matcher*_DFF* u_reg_block*_DFF*}
  }
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  gui::clear_selections
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_placement false
