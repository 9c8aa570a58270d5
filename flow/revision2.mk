# Revision 2 of raisin_voq

# Revision 2 is laid out in its own folder. Revision 1's layout stays in $(BUILD)/flow.
REV2_DIR     := $(BUILD)/rev2
REV2_SRC     := $(REV2_DIR)/src
REV2_PATCHES ?= eco/revision2.patch eco/port_repair.patch
REV2_CONFIG  := signoff/raisin_voq_rev2.toml
REV1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REV1_BENCH_FILES := $(sort $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  $(shell cat tb/files.f tb/models/cells.f) tb/files.f tb/models/cells.f)

# RTL of the patched copy, in the order of its design description once make has written it
REV2_VERILOG_FILES = $(if $(wildcard $(REV2_DIR)/design.json), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV2_DIR)/design.json"))["files"]))'), \
  $(addprefix $(REV2_SRC)/,$(REV1_RTL_FILES)))

# Patched copy of the RTL and the bench, with a design description whose paths lead into it.
# The patches apply in the order listed, and a missing one stops the copy.
$(REV2_DIR)/src.inputs: $(REV2_PATCHES) design.json $(REV1_RTL_FILES) $(REV1_BENCH_FILES) scripts/copy_design.py
$(REV2_DIR)/design.json: $(REV2_DIR)/src.inputs
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp --parents design.json $(REV1_RTL_FILES) $(REV1_BENCH_FILES) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(REV2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/copy_design.py $(REV2_SRC)/design.json $(REV2_SRC) > $@.new
	mv $@.new $@

.PHONY: rev2-src
rev2-src: $(REV2_DIR)/design.json

$(REV2_VERILOG_FILES): $(REV2_DIR)/design.json ;

# Layout of the patched RTL: revision 1's stages and settings in a make of its own, with the
# stage folders and the RTL pointed at revision 2
REV2_LAYOUT_VARS = RESULTS_DIR=$(REV2_DIR) REPORTS_DIR=$(REV2_DIR)/reports LOG_DIR=$(REV2_DIR)/logs \
  VERILOG_FILES="$(strip $(REV2_VERILOG_FILES))" CTS_SRAM_DELAY_CELL=$(REV2_SRAM_DELAY_CELL) \
  ECO_BALANCE_PERCENTILE=$(REV2_BALANCE_PERCENTILE) CTS_TAP_SPAN=$(REV2_TAP_SPAN)

# Clock each SRAM one buffer later than revision 1 does, inside its region's skew window
REV2_SRAM_DELAY_CELL := BUFx8_ASAP7_75t_SL

# Balance the middle buffers to the 90th percentile of their means, not the slowest
REV2_BALANCE_PERCENTILE := 90

# Group middle buffers under a tap within 80 um, not 100 um, so that no tap net has a long
# branch to a middle buffer's input
REV2_TAP_SPAN := 80

ifeq ($(RESULTS_DIR),$(REV2_DIR))

# In the layout's make, stamp the patched design description with the synthesis inputs,
# and this file, which sets the SRAM clock delay, with the clock tree's
$(REV2_DIR)/synth.inputs: $(REV2_DIR)/design.json
$(REV2_DIR)/cts.inputs: flow/revision2.mk
$(REV2_DIR)/eco.inputs: flow/revision2.mk

else

# Hand each stage to the layout's make, which redoes only what changed. Each stage waits
# for the one before it, so that one make never runs two layout makes at once.
REV2_STAGES := $(addprefix $(REV2_DIR)/,synth.v place.odb route.odb final.odb final.gds)
$(REV2_STAGES): FORCE
	$(MAKE) --no-print-directory $@ $(REV2_LAYOUT_VARS)

$(REV2_DIR)/synth.v: $(REV2_DIR)/design.json
$(REV2_DIR)/place.odb: $(REV2_DIR)/synth.v
$(REV2_DIR)/route.odb: $(REV2_DIR)/place.odb
$(REV2_DIR)/final.odb: $(REV2_DIR)/route.odb
$(REV2_DIR)/final.gds: $(REV2_DIR)/final.odb

$(REV2_DIR)/place.def: $(REV2_DIR)/place.odb ;
$(REV2_DIR)/final.def $(REV2_DIR)/final.v $(REV2_DIR)/final.spef: $(REV2_DIR)/final.odb ;

$(REV2_DIR)/%.sum: $(REV2_DIR)/%
	@stamp=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$stamp; \
	if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi

endif

.PHONY: rev2 rev2-synth rev2-place rev2-route rev2-final rev2-gds
rev2-synth: $(REV2_DIR)/synth.v
rev2-place: $(REV2_DIR)/place.odb
rev2-route: $(REV2_DIR)/route.odb
rev2-final: $(REV2_DIR)/final.odb
rev2 rev2-gds: $(REV2_DIR)/final.gds

# Draw the routed layout with its clock nets, as picture-routed draws revision 1's
.PHONY: rev2-picture-routed
rev2-picture-routed: $(REV2_DIR)/final.odb
	$(MAKE) --no-print-directory picture-routed $(REV2_LAYOUT_VARS)

# Check the constraints and taps on the placed design
.PHONY: rev2-check-early rev2-check-floorplan
rev2-check-early: $(REV2_DIR)/place.def $(REV2_DIR)/design.json
	signoff run $(REV2_CONFIG) --early $(REV2_DIR)/place.def --out $(BUILD)/signoff/rev2_early

# Hold the placement to the floorplan and scan targets
rev2-check-floorplan: $(REV2_DIR)/place.def
	python3 scripts/check_floorplan.py $(REV2_DIR)/place.def

# Project checks on the final layout: revision 1's checks, pointed at it, each under its key
# in tb/pending
REV2_BENCH := $(addprefix $(REV2_SRC)/,$(shell cat tb/files.f))
REV2_CHECK_VARS = CHECKS_DIR=$(REV2_DIR)/checks CHECK_DEF=$(REV2_DIR)/final.def \
  CLOCK_ODB=$(REV2_DIR)/final.odb CLOCK_SPEF=$(REV2_DIR)/final.spef CLOCK_DIR=$(REV2_DIR)/checks/clocks \
  SLEW_ODB=$(REV2_DIR)/final.odb SLEW_SPEF=$(REV2_DIR)/final.rcx.spef SLEW_DIR=$(REV2_DIR)/checks/clock_slew \
  POWER_LAYOUT=$(REV2_DIR) POWER_DIR=$(REV2_DIR)/checks/power SIM_BENCH="$(REV2_BENCH)"
REV2_EQUIV_VARS = FINAL_NETLIST=$(REV2_DIR)/final.v FINAL_SYNTH_NETLIST=$(REV2_DIR)/synth.v \
  FINAL_SYNTH_STAGES=$(REV2_DIR)/synth_stages EQUIV_FINAL_DIR=$(REV2_DIR)/equiv_final \
  VERILOG_FILES="$(strip $(REV2_VERILOG_FILES))"
# The sub-makes take the layout as built, so that their settings reach no stage of either
# layout
REV2_BUILT = $(addprefix -o ,$(addprefix $(REV2_DIR)/,final.odb final.def final.v final.spef synth.v))
REV2_OWN_CHECKS := rev2_equiv_final:rev2-equiv-final rev2_scan_shift:rev2-check-scan \
  rev2_xprop_reset:rev2-check-xprop rev2_cell_mix:rev2-check-mix rev2_clock_report:rev2-check-clocks \
  rev2_clock_slew:rev2-check-clock-slew rev2_power_ratio:rev2-check-power rev2_counter_proof:rev2-formal

.PHONY: rev2-check-route rev2-own-checks rev2-equiv-final $(addprefix rev2-check-,scan xprop mix clocks clock-slew power)

# Hold the repaired layout to no rule violation and no unlisted negative slack
rev2-check-route: $(REV2_DIR)/final.odb
	python3 scripts/check_route.py $(REV2_DIR)/reports $(REV2_DIR)/logs/eco.log tb/pending

# Prove the layout netlist equal to the patched RTL, through the patched RTL's netlist
rev2-equiv-final: $(REV2_DIR)/final.v $(REV2_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-final $(REV2_EQUIV_VARS) $(REV2_BUILT)

$(addprefix rev2-check-,scan xprop mix clocks clock-slew power): rev2-check-%: $(REV2_DIR)/final.odb $(REV2_DIR)/final.spef
	$(MAKE) --no-print-directory check-$* $(REV2_CHECK_VARS) $(REV2_BUILT)

# The sign-off extractor's parasitics of the final layout, which the slew check reads
.PHONY: rev2-extract
rev2-extract: $(REV2_DIR)/final.odb
	$(MAKE) --no-print-directory $(REV2_DIR)/final.rcx.spef $(REV2_BUILT)

# See the clock report fail on revision 2's layout as each bad case edits it. Revision 1's
# layout clocks its SRAMs outside the skew window, so the cases run here.
.PHONY: rev2-check-clock-cases $(addprefix rev2-case-,$(CLOCK_CASES))
rev2-check-clock-cases: $(addprefix rev2-case-,$(CLOCK_CASES))

$(addprefix rev2-case-,$(CLOCK_CASES)): rev2-case-%: $(REV2_DIR)/final.odb $(REV2_DIR)/final.spef
	$(MAKE) --no-print-directory case-$* $(REV2_CHECK_VARS) $(REV2_BUILT)

rev2-own-checks:
	@failed=0; \
	for entry in $(REV2_OWN_CHECKS); do \
	  scripts/own_check.sh $${entry%%:*} $(MAKE) --no-print-directory $${entry#*:} || failed=$$((failed + 1)); \
	done; \
	echo "revision 2 own checks: $$failed failed"; \
	test $$failed -eq 0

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
