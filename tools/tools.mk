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

# A Tcl script $(2) of the project's checks in the layout tool, on $(1) threads
layout_script = $(PNR_TOOL) -threads $(1) -no_splash -exit $(2)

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

# Equivalence of the last layout netlist with the RTL, with scan_en held at 0. One job from
# the RTL to the layout netlist found no relation between the registers, so two jobs chain here
# and both must pass: the RTL against the synthesized netlist with the synthesis stages as
# hints, then that netlist against the layout netlist register by register, which the layout
# allows because it keeps every register name. The chains exist in the layout alone, so the
# second job takes scan_out off both netlists.
FINAL_NETLIST ?= $(BUILD)/flow/final.v
FINAL_SYNTH_NETLIST ?= $(BUILD)/flow/synth.v
FINAL_SYNTH_STAGES ?= $(RESULTS_DIR)/synth_stages
EQUIV_FINAL_DIR = $(RESULTS_DIR)/equiv_final
EQUIV_FINAL_WALL_S ?= 600

# Run the job in folder $(1), print its time and exit code as $(2), and count a miss
equiv_final_job = start=$$(date +%s); result=0; \
  ( cd $$(realpath $(1)) && eqcheck --config job.yaml 2>&1 | tee run.log ) || result=$$?; \
  echo "$(2): $$(( $$(date +%s) - start )) s, exit $$result"; \
  if [ $$result -ne 0 ]; then failed=$$((failed + 1)); fi

.PHONY: equiv-final
equiv-final: $(FINAL_NETLIST) $(FINAL_SYNTH_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/synth/ref $(EQUIV_FINAL_DIR)/synth/net $(EQUIV_FINAL_DIR)/layout/net

# Write the RTL reference and the job against the synthesized netlist
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --findings $(EQUIV_FINAL_DIR)/synth/ref/findings.txt \
	  -o $(EQUIV_FINAL_DIR)/synth/ref/ref.v $(VERILOG_FILES) > $(EQUIV_FINAL_DIR)/synth/ref.log 2>&1
	cp $(FINAL_SYNTH_NETLIST) $(EQUIV_FINAL_DIR)/synth/net/synth.v
	cp -r $(FINAL_SYNTH_STAGES) $(EQUIV_FINAL_DIR)/synth/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_FINAL_DIR)/synth/ref/findings.txt; then golden_x=dont_care; fi; \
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
	  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_FINAL_DIR)/synth/job.yaml

# Strip scan_out from both netlists and write the register-paired job
	python3 scripts/strip_scan_out.py $(FINAL_SYNTH_NETLIST) $(EQUIV_FINAL_DIR)/layout/net/synth.v
	python3 scripts/strip_scan_out.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/layout/net/final.v
	{ echo "input_paths:"; \
	  echo "  - ['net/synth.v']"; \
	  echo "  - ['net/final.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_FINAL_DIR)/layout/job.yaml

# Run both jobs, each to its end
	@failed=0; \
	echo "Proving the RTL against the synthesized netlist"; \
	$(call equiv_final_job,$(EQUIV_FINAL_DIR)/synth,RTL against the synthesized netlist); \
	echo "Proving the synthesized netlist against the layout netlist"; \
	$(call equiv_final_job,$(EQUIV_FINAL_DIR)/layout,synthesized netlist against the layout netlist); \
	echo "Equivalence of the layout netlist with the RTL: $$((2 - failed)) of 2 proofs passed"; \
	test $$failed -eq 0

# Bad layout netlists: a copy edited by a case's sed script, which the proof must refuse for
# the reason that the case names
EQUIV_CASES := $(basename $(notdir $(wildcard tests/cases/equiv_*.sed)))
EQUIV_CASE_DIR = $(RESULTS_DIR)/equiv_cases

.PHONY: equiv-final-cases $(addprefix case-,$(EQUIV_CASES))
equiv-final-cases: $(addprefix case-,$(EQUIV_CASES))

$(addprefix case-,$(EQUIV_CASES)): case-%: tests/cases/%.sed $(FINAL_NETLIST) $(FINAL_SYNTH_NETLIST)
	@mkdir -p $(EQUIV_CASE_DIR)
	sed -f $< $(FINAL_NETLIST) > $(EQUIV_CASE_DIR)/$*.v
	@if cmp -s $(EQUIV_CASE_DIR)/$*.v $(FINAL_NETLIST); then echo "case $*: the edit changed nothing"; exit 1; fi
	@reason="$$(sed -n 's/^# Expect: //p' $<)"; \
	echo "case $*: expecting '$$reason'"; \
	if $(MAKE) --no-print-directory equiv-final FINAL_NETLIST=$(EQUIV_CASE_DIR)/$*.v \
	  EQUIV_FINAL_DIR=$(EQUIV_CASE_DIR)/$* 2>&1 | tee $(EQUIV_CASE_DIR)/$*.log | sed 's/^/  /'; then \
	  echo "case $*: FAIL, the proof passed a bad netlist"; exit 1; \
	fi; \
	if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(EQUIV_CASE_DIR)/$*.log; then \
	  echo "case $*: FAIL, the proof failed for another reason"; exit 1; \
	fi; \
	echo "case $*: PASS, the proof failed as expected"
