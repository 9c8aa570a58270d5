# Leaf buffer of one matcher register swapped for the weakest buffer, so the clock pins
# of its group see a slow edge
# Expect: over [0-9.]+ ps: [0-9.]+ ps at u_matcher\.\S+/CLK
set clock_pin [lindex [lsort [lmap pin [get_pins u_matcher.*/CLK] {get_full_name $pin}]] 0]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $clock_pin]] -filter direction==output]]
puts "case: [get_full_name $leaf] ([get_property $leaf ref_name]) drives $clock_pin"
unset_dont_touch $leaf
replace_cell $leaf BUFx2_ASAP7_75t_L
