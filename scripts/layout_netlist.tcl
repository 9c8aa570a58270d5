# Netlist of a layout

# Read the kit views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Write the logical netlist, without supplies
write_verilog $::env(CHECK_NETLIST)
puts "Wrote $::env(CHECK_NETLIST)"
