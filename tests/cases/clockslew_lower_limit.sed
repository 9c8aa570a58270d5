# Clock-path slew limit lowered to 20 ps, which the check must take from the constraints
# Expect: pins over the 20\.0 ps limit
s/^set_max_transition -clock_path 60 /set_max_transition -clock_path 20 /
