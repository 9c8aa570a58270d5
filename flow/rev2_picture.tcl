# Picture of the revision 2 ECO

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(REV2_DIR)/final.def

# Draw the cells and macros, with the cells that the ECO added in red and the registers
# of the register block in cyan
proc draw_eco {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  select -type Inst -name u_reg_block*_DFF* -highlight 2
  select -type Inst -name eco2_* -highlight 4
  gui::clear_selections
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_eco false
