# Synthesis and layout tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SYNTH_SCRIPT := tools/synth.tcl

# Synthesis of $(1), a netlist, from the RTL of design.json
define run_synth
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	VERILOG_FILES="$(VERILOG_FILES)" SYNTH_NETLIST=$(1).new \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(LOG_DIR)/synth.log
	mv $(1).new $(1)
endef

# One layout stage: script $(1), log $(2), with the pinned thread count
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PNR_TOOL) -threads $(NUM_CORES) -no_splash -exit $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef
