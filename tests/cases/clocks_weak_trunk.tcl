# Trunk buffer swapped for the weakest buffer, so every regional gate is clocked late
# Expect: FAIL trunk slow mx: [0-9.]+ ps
set trunk [get_cells clock_trunk*]
unset_dont_touch $trunk
replace_cell $trunk BUFx2_ASAP7_75t_L
