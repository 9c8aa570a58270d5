# The leaf buffer that clocks ingress port 7's first flit input register swapped for the
# weakest buffer, which takes that leaf's registers past the figure that revision 1's skew
# miss is listed with, while every other sink stays where it was.
# Expect: FAIL skew slow core_clk: [0-9.]+ ps \([0-9.]+ to [0-9.]+, with [0-9]+ crossing registers of the other clock\), listed figure at most 81.6 ps
set register ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_port\[7\].u_ingress.in_data_q\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no flit input register of ingress port 7 found"
}
set leaf [string map {\\ ""} [[[[[$register findITerm CLK] getNet] getFirstOutput] getInst] getName]]
puts "clock report: swapping leaf buffer $leaf"
unset_dont_touch [get_cells $leaf]
replace_cell [get_cells $leaf] BUFx2_ASAP7_75t_L
