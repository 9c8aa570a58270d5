# Revision 2 of raisin_voq: a functional ECO on the routed layout of revision 1

# The ECO works in its own folder. Revision 1's layout stays in $(RESULTS_DIR).
REV2_DIR     := $(BUILD)/rev2
REV2_SRC     := $(REV2_DIR)/src
REV2_PATCH   := eco/revision2.patch
REV2_CONFIG  := signoff/raisin_voq_rev2.toml
REV1_DIR     := $(RESULTS_DIR)
REV2_START   := $(REV1_DIR)/final.odb
REV1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REV1_BENCH_FILES := $(sort $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  $(shell cat tb/files.f tb/models/cells.f) tb/files.f tb/models/cells.f)
REV2_VERILOG_FILES := $(addprefix $(REV2_SRC)/,$(REV1_RTL_FILES))

# Patched copy of the RTL and the bench, with a design description whose paths lead into it
$(REV2_DIR)/src.inputs: $(REV2_PATCH) design.json $(REV1_RTL_FILES) $(REV1_BENCH_FILES) scripts/copy_design.py
$(REV2_DIR)/design.json: $(REV2_DIR)/src.inputs
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp --parents design.json $(REV1_RTL_FILES) $(REV1_BENCH_FILES) $(REV2_SRC)/
	patch -p1 -d $(REV2_SRC) --no-backup-if-mismatch < $(REV2_PATCH)
	python3 scripts/copy_design.py $(REV2_SRC)/design.json $(REV2_SRC) > $@.new
	mv $@.new $@

.PHONY: rev2-src rev2-synth
rev2-src: $(REV2_DIR)/design.json

# Synthesis of the patched RTL with the synthesis script of revision 1
$(REV2_DIR)/synth.v: export RESULTS_DIR := $(REV2_DIR)
$(REV2_DIR)/synth.v: export REPORTS_DIR := $(REV2_DIR)/reports
$(REV2_DIR)/synth.v: export LOG_DIR := $(REV2_DIR)/logs
$(REV2_DIR)/synth.v: VERILOG_FILES = $(REV2_VERILOG_FILES)
$(REV2_VERILOG_FILES): $(REV2_DIR)/design.json ;
$(REV2_DIR)/synth.inputs: $(REV2_DIR)/design.json.sum $(REV2_VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) flow/flow.mk
$(REV2_DIR)/synth.v: $(REV2_DIR)/synth.inputs
	$(call run_synth,$@)

rev2-synth: $(REV2_DIR)/synth.v

$(REV2_DIR)/%.sum: $(REV2_DIR)/%
	@stamp=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$stamp; \
	if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi

# Registers whose next state the patch changes, found by comparing the two netlists
$(REV2_DIR)/changed.txt: export RESULTS_DIR := $(REV2_DIR)
$(REV2_DIR)/changed.inputs: $(REV1_DIR)/synth.v.sum $(REV2_DIR)/synth.v.sum tools/eco.mk
$(REV2_DIR)/changed.txt: $(REV2_DIR)/changed.inputs
	$(call find_changed_registers,$(REV1_DIR)/synth.v,$(REV2_DIR)/synth.v,$@.new)
	mv $@.new $@

# The new logic behind them, read from the patched RTL's netlist
$(REV2_DIR)/cones.inputs: $(REV2_DIR)/changed.txt.sum $(REV2_DIR)/synth.v.sum scripts/eco_cones.py
$(REV2_DIR)/cones.txt: $(REV2_DIR)/cones.inputs
	python3 scripts/eco_cones.py --netlist $(REV2_DIR)/synth.v --changed $(REV2_DIR)/changed.txt \
	  --liberty $(LIB_FILES) --cones $@.new --report $(REV2_DIR)/cones.json
	mv $@.new $@

# Copy the logic into revision 1's routed database, sweep the old logic, place the new
# cells and route the changed nets, with a checkpoint after each step
REV2_ECO_SCRIPTS := flow/rev2_eco.tcl flow/rev2_common.tcl flow/clocks.tcl flow/common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route.mk \
  flow/revision2.mk
$(REV2_DIR)/route.odb: export RESULTS_DIR := $(REV2_DIR)
$(REV2_DIR)/route.odb: export REPORTS_DIR := $(REV2_DIR)/reports
$(REV2_DIR)/route.odb: export LOG_DIR := $(REV2_DIR)/logs
$(REV2_DIR)/route.odb: export REV2_START := $(REV2_START)
$(REV2_DIR)/route.odb: export REV2_CONES := $(REV2_DIR)/cones.txt
$(REV2_DIR)/eco.inputs: $(REV2_ECO_SCRIPTS)
$(REV2_DIR)/route.odb: $(REV2_START).sum $(REV2_DIR)/cones.txt.sum $(REV2_DIR)/eco.inputs
	$(call run_stage,flow/rev2_eco.tcl,rev2_eco)

.PHONY: rev2-cones rev2-route
rev2-cones: $(REV2_DIR)/cones.txt
rev2-route: $(REV2_DIR)/route.odb

# Repair timing on the extracted ECO, route the repair's nets and fill the rows
$(REV2_DIR)/final.odb: export RESULTS_DIR := $(REV2_DIR)
$(REV2_DIR)/final.odb: export REPORTS_DIR := $(REV2_DIR)/reports
$(REV2_DIR)/final.odb: export LOG_DIR := $(REV2_DIR)/logs
$(REV2_DIR)/final.odb: export REV2_SLEW_MARGIN := 5
$(REV2_DIR)/finish.inputs: flow/rev2_finish.tcl flow/rev2_common.tcl flow/electrical.sdc $(REV2_ECO_SCRIPTS)
$(REV2_DIR)/final.odb: $(REV2_DIR)/route.odb.sum $(REV2_DIR)/finish.inputs
	$(call run_stage,flow/rev2_finish.tcl,rev2_finish)

$(REV2_DIR)/final.def $(REV2_DIR)/final.v $(REV2_DIR)/final.spef: $(REV2_DIR)/final.odb ;

# GDS of the ECO layout
$(REV2_DIR)/gds.inputs: scripts/gds.py flow/route.mk flow/revision2.mk
$(REV2_DIR)/final.gds: $(REV2_DIR)/final.def.sum $(REV2_DIR)/gds.inputs
	@mkdir -p $(REV2_DIR)/logs
	klayout -zz -r scripts/gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$(REV2_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd out=$(REV2_DIR)/final.new.gds 2>&1 | tee $(REV2_DIR)/logs/gds.log
	mv $(REV2_DIR)/final.new.gds $@

.PHONY: rev2-finish rev2-gds
rev2-finish: $(REV2_DIR)/final.odb
rev2-gds: $(REV2_DIR)/final.gds

# Project checks on the ECO layout: revision 1's checks, pointed at it, each under its key
# in signoff/pending
REV2_BENCH := $(addprefix $(REV2_SRC)/,$(shell cat tb/files.f))
REV2_CHECK_VARS = CHECKS_DIR=$(REV2_DIR)/checks CHECK_DEF=$(REV2_DIR)/final.def \
  CLOCK_ODB=$(REV2_DIR)/final.odb CLOCK_SPEF=$(REV2_DIR)/final.spef CLOCK_DIR=$(REV2_DIR)/checks/clocks \
  SLEW_ODB=$(REV2_DIR)/final.odb SLEW_SPEF=$(REV2_DIR)/final.spef SLEW_DIR=$(REV2_DIR)/checks/clock_slew \
  POWER_LAYOUT=$(REV2_DIR) POWER_DIR=$(REV2_DIR)/checks/power SIM_BENCH="$(REV2_BENCH)"
REV2_EQUIV_VARS = FINAL_NETLIST=$(REV2_DIR)/final.v FINAL_SYNTH_NETLIST=$(REV2_DIR)/synth.v \
  FINAL_SYNTH_STAGES=$(REV2_DIR)/synth_stages EQUIV_FINAL_DIR=$(REV2_DIR)/equiv_final \
  VERILOG_FILES="$(REV2_VERILOG_FILES)"
# The sub-makes take the ECO layout as built, so that their settings reach no stage of either
# layout
REV2_BUILT = $(addprefix -o ,$(addprefix $(REV2_DIR)/,final.odb final.def final.v final.spef synth.v))
REV2_OWN_CHECKS := rev2_equiv_final:rev2-equiv-final rev2_scan_shift:rev2-check-scan \
  rev2_xprop_reset:rev2-check-xprop rev2_cell_mix:rev2-check-mix rev2_clock_report:rev2-check-clocks \
  rev2_clock_slew:rev2-check-clock-slew rev2_power_ratio:rev2-check-power rev2_counter_proof:rev2-formal

.PHONY: rev2-check-route rev2-own-checks rev2-equiv-final $(addprefix rev2-check-,scan xprop mix clocks clock-slew power)

# Hold the ECO layout to no rule violation and no unlisted negative slack
rev2-check-route: $(REV2_DIR)/final.odb
	python3 scripts/check_route.py $(REV2_DIR)/reports $(REV2_DIR)/logs/rev2_finish.log signoff/pending

# Prove the ECO netlist equal to the patched RTL, through the patched RTL's netlist
rev2-equiv-final: $(REV2_DIR)/final.v $(REV2_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-final $(REV2_EQUIV_VARS) $(REV2_BUILT)

$(addprefix rev2-check-,scan xprop mix clocks clock-slew power): rev2-check-%: $(REV2_DIR)/final.odb $(REV2_DIR)/final.spef
	$(MAKE) --no-print-directory check-$* $(REV2_CHECK_VARS) $(REV2_BUILT)

rev2-own-checks:
	@failed=0; \
	for entry in $(REV2_OWN_CHECKS); do \
	  scripts/own_check.sh $${entry%%:*} $(MAKE) --no-print-directory $${entry#*:} || failed=$$((failed + 1)); \
	done; \
	echo "revision 2 own checks: $$failed failed"; \
	test $$failed -eq 0

# Frozen parts of the ECO layout against revision 1's, by the sign-off command
rev2-check-frozen: $(REV2_DIR)/final.def
	signoff run $(REV2_CONFIG) --only frozen -v --out $(BUILD)/signoff/rev2_frozen

# Revision 1's routed database, and revision 2 built on it
.PHONY: rev1-final
rev1-final: $(REV1_DIR)/final.odb
eco: $(REV2_DIR)/final.gds

# Write the cells that the ECO removed into the sign-off configuration's exceptions to the
# frozen placement. The file is committed, and the frozen check fails if it is out of date.
REV2_REMOVED := signoff/raisin_voq_rev2.removed.toml
.PHONY: rev2-except
rev2-except: $(REV2_DIR)/route.odb
	{ echo "# Cells that the revision 2 ECO removes from revision 1's layout, excepted from the frozen"; \
	  echo "# placement. Generated by make rev2-except from the ECO's sweep, not edited by hand."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sed 's/.*/  "&",/' $(REV2_DIR)/removed_cells.txt; \
	  echo "]"; } > $(REV2_REMOVED)
	@echo "rev2-except: $$(grep -c '^  "' $(REV2_REMOVED)) removed cells in $(REV2_REMOVED)"

# Prove each counter's next value from any state: the count and its wrap from 0xFFFFFFFF
# to 0, and a clear that keeps the events of its own edge. A simulation cannot reach the
# wrap. The solver is z3 through smtbmc, for the 32-bit sums.
REV2_FORMAL := $(REV2_DIR)/formal
FORMAL_REG_BLOCK ?= $(REV2_SRC)/rtl/reg_block.sv
FORMAL_CASES := $(basename $(notdir $(wildcard tests/cases/formal_*.sed)))
.PHONY: rev2-formal rev2-formal-cases $(addprefix case-,$(FORMAL_CASES))

# Prove in folder $(1) with the register block $(2)
formal_proof = rm -rf $(1) && mkdir -p $(1) && \
  { echo "[options]"; echo "mode prove"; echo "depth 3"; echo ""; \
    echo "[engines]"; echo "smtbmc z3"; echo ""; \
    echo "[script]"; \
    echo "read_slang --top counter_wrap raisin_voq_pkg.sv reg_block.sv counter_wrap.sv"; \
    echo "prep -top counter_wrap"; echo ""; \
    echo "[files]"; \
    echo "$(abspath $(REV2_SRC))/rtl/raisin_voq_pkg.sv"; \
    echo "reg_block.sv $(abspath $(2))"; \
    echo "$(abspath formal/counter_wrap.sv)"; } > $(1)/counter_wrap.sby && \
  cd $(1) && status=0 && { sby -f counter_wrap.sby > sby.log 2>&1 || status=$$?; } && \
  grep -E "summary: (engine|successful)|DONE|ERROR|failed assertion" sby.log | tail -n 6 && \
  grep -q "DONE (PASS" sby.log && test $$status -eq 0

rev2-formal: $(REV2_DIR)/design.json formal/counter_wrap.sv
	$(call formal_proof,$(REV2_FORMAL),$(FORMAL_REG_BLOCK))

# See the proof fail on a register block edited by each case
rev2-formal-cases: $(addprefix case-,$(FORMAL_CASES))

$(addprefix case-,$(FORMAL_CASES)): case-%: tests/cases/%.sed $(REV2_DIR)/design.json formal/counter_wrap.sv
	@mkdir -p $(REV2_FORMAL)_cases
	sed -f $< $(REV2_SRC)/rtl/reg_block.sv > $(REV2_FORMAL)_cases/$*.sv
	@if cmp -s $(REV2_FORMAL)_cases/$*.sv $(REV2_SRC)/rtl/reg_block.sv; then echo "case $*: the edit changed nothing"; exit 1; fi
	@if ( $(call formal_proof,$(REV2_FORMAL)_cases/$*,$(REV2_FORMAL)_cases/$*.sv) ) > $(REV2_FORMAL)_cases/$*.log 2>&1; then \
	  echo "case $*: FAIL, the proof passed a bad register block"; exit 1; fi
	@grep -q "DONE (FAIL" $(REV2_FORMAL)_cases/$*/sby.log || { echo "case $*: FAIL, the proof failed for another reason"; \
	  tail -5 $(REV2_FORMAL)_cases/$*.log; exit 1; }
	@echo "case $*: PASS, the proof failed as expected"

# Draw the ECO layout with its new cells marked, in OpenROAD because the layout tool
# draws no pictures
.PHONY: rev2-picture
rev2-picture: $(REV2_DIR)/reports/eco.png

$(REV2_DIR)/reports/eco.png: $(REV2_DIR)/final.def flow/rev2_picture.tcl
	rm -f $@
	REV2_DIR=$(REV2_DIR) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/rev2_picture.tcl \
	  > $(REV2_DIR)/logs/picture.log 2>&1
	test -s $@
