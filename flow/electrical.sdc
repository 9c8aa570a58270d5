# Electrical limits of the layout repairs

# Hold every pin to the Liberty slew limit less a margin, with scan_en and test_mode free.
# Case analysis holds both constant in each mode, so the timer gives their nets no edge and
# repair leaves them alone, while sign-off's electrical check reads their slew too.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
