# Delay buffer of one SRAM clock swapped for the weakest buffer, which takes that macro's
# clock pin past every register of its region while no register moves.
# Expect: FAIL skew slow ing[0-7]: [0-9.]+ ps \(registers [0-9.]+ to [0-9.]+, SRAMs [0-9.]+ to [0-9.]+\)
set delay [lindex [lsort [lmap cell [get_cells clock_sram_delay*] {get_full_name $cell}]] 0]
unset_dont_touch [get_cells $delay]
replace_cell [get_cells $delay] BUFx2_ASAP7_75t_L
