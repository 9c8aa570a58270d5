# Synthesis of raisin_voq

set_thread_count $::env(NUM_CORES)

# Libraries at the slow corner, LVT first so that it sets the units, macros last
set dont_use [concat $::env(DONT_USE_CELLS) {SDF* ICG*}]
read_liberty -dont_use $dont_use {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Sources in the order of design.json
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)

# Registers keep their names and polarity, and the kit cells placed in the RTL stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Hold the clock root cells as written, since the clock tree is built from them.
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux *u_select_inv}]

# Keep each regional activity term whole, so that the gate enable is one OR deep behind the
# ing_valid pin and the activity logic is not folded into it.
set_dont_touch [get_nets {ing_active* egr_active* mx_active}]

# Keep the inner stages, which guide the equivalence check
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS_DIR)/synth_timing.rpt
write_netlist $::env(SYNTH_NETLIST)
