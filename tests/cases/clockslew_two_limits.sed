# Clock-path slew limit set twice, so the check cannot tell which one binds
# Expect: 2 set_max_transition -clock_path lines
/^set_max_transition -clock_path/p
