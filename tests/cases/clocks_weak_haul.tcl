# Haul buffer of egress 3 swapped for the weakest buffer. The transmit event and status
# registers of egress 3 launch into cfg_clk, so cfg_clk skew misses while the cfg tree is unchanged.
# Expect: FAIL skew slow cfg_clk: [0-9.]+ ps
set haul [get_cells clock_haul_egr3*]
unset_dont_touch $haul
replace_cell $haul BUFx2_ASAP7_75t_L
