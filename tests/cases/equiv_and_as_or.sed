# The first two-input AND of the layout netlist turned into an OR
# Expect: synthesized netlist against the layout netlist: [0-9]+ s, exit 1$
0,/^\( *\)AND2x2_ASAP7_75t_L /s//\1OR2x2_ASAP7_75t_L /
