# Synthesis and layout tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SYNTH_SCRIPT := tools/synth.tcl

# Synthesis of $(1), a netlist, from the RTL of design.json
define run_synth
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/synth_stages
	VERILOG_FILES="$(VERILOG_FILES)" SYNTH_NETLIST=$(1).new SYNTH_STAGES=$(RESULTS_DIR)/synth_stages \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(LOG_DIR)/synth.log
	mv $(1).new $(1)
endef

# One layout stage: script $(1), log $(2), with the pinned thread count
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PNR_TOOL) -threads $(NUM_CORES) -no_splash -exit $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

# Tool settings that the layout steps source by name
export HOOK_DIR := tools/hooks

# Equivalence of the synthesized netlist with the RTL. The checker refuses paths through a
# link and inputs in its own folder, so it runs in the real folder of the build with its
# inputs one level down. Where the reference findings name an x of the RTL, such as a read
# past the end of an array, synthesis was free to choose its value, so the job lets it take any.
EQUIV_DIR = $(RESULTS_DIR)/equiv
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS := core_clk cfg_clk scan_clk
empty :=
comma := ,
yaml_list = [$(subst $(empty) ,$(comma) ,$(strip $(1)))]

.PHONY: equiv
equiv: $(BUILD)/flow/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --findings $(EQUIV_DIR)/ref/findings.txt \
	  -o $(EQUIV_DIR)/ref/ref.v $(VERILOG_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(RESULTS_DIR)/synth.v $(EQUIV_DIR)/net/synth.v
	cp -r $(RESULTS_DIR)/synth_stages $(EQUIV_DIR)/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt; then golden_x=dont_care; fi; \
	echo "RTL findings give golden_x: $$golden_x"; \
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/synth.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && status=0 && \
	  { eqcheck --config job.yaml 2>&1 | tee run.log || status=$$?; } && \
	  echo "Equivalence check took $$(( $$(date +%s) - start )) s and ended with $$status" && \
	  test $$status -eq 0

# Equivalence of the last layout netlist with the RTL, in functional mode
# The scan outputs come off both sides, and scan_en and test_mode are held at 0.
FINAL_NETLIST ?= $(BUILD)/flow/final.v
EQUIV_FINAL_DIR = $(RESULTS_DIR)/equiv_final

.PHONY: equiv-final
equiv-final: $(FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/ref $(EQUIV_FINAL_DIR)/net
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --findings $(EQUIV_FINAL_DIR)/ref/findings.txt \
	  --remove-port scan_out -o $(EQUIV_FINAL_DIR)/ref/ref.v $(VERILOG_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1
	python3 scripts/strip_scan_out.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/net/final.v
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_FINAL_DIR)/ref/findings.txt; then golden_x=dont_care; fi; \
	echo "RTL findings give golden_x: $$golden_x"; \
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/final.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && start=$$(date +%s) && status=0 && \
	  { eqcheck --config job.yaml 2>&1 | tee run.log || status=$$?; } && \
	  echo "Equivalence check of the layout netlist took $$(( $$(date +%s) - start )) s and ended with $$status" && \
	  test $$status -eq 0
