# Project checks on the layout

CHECKS_DIR    := $(BUILD)/checks
CHECK_DEF     ?= $(BUILD)/flow/final.def
CHECK_THREADS := 4
CHECK_LIBS     = $(filter-out %fakeram_256x128.lib,$(LIB_FILES))
CHECK_LEFS     = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CHECK_MACROS  := tb/models/fakeram_256x128.sv
CHECK_CASES   := $(basename $(notdir $(wildcard tests/cases/scan_*.sed tests/cases/xprop_*.sed tests/cases/mix_*.sed)))

include tools/checks_sim.mk

# Check commands on DEF $(1), working in $(2)
check_scan = python3 scripts/check_scan.py --def $(1) --work $(2)/scan --threads $(CHECK_THREADS) \
  --liberty $(CHECK_LIBS) --lef $(SC_LEF) --macro-model $(CHECK_MACROS) --bench scripts/check_scan.sv \
  --simulate '$(CHECK_SIMULATE)'
check_xprop = python3 scripts/check_xprop.py --def $(1) --work $(2)/xprop --threads $(CHECK_THREADS) \
  --liberty $(CHECK_LIBS) --lef $(SC_LEF) --macro-model $(CHECK_MACROS) --bench scripts/check_xprop.sv \
  --simulate '$(CHECK_SIMULATE)'
check_mix = python3 scripts/check_mix.py --def $(1) --lef $(CHECK_LEFS)

.PHONY: checks check-scan check-xprop check-mix check-cases $(addprefix case-,$(CHECK_CASES))

checks: check-scan check-xprop check-mix

# Shift a pattern through every chain of the layout netlist
check-scan: $(CHECK_DEF)
	$(call check_scan,$(CHECK_DEF),$(CHECKS_DIR))

# Reset the layout netlist from X and look for unknown control outputs
check-xprop: $(CHECK_DEF)
	$(call check_xprop,$(CHECK_DEF),$(CHECKS_DIR))

# Count the threshold mix, utilization and outline
check-mix: $(CHECK_DEF)
	$(call check_mix,$(CHECK_DEF))

# Bad layouts: the checked DEF edited by a case's sed script
$(CHECKS_DIR)/cases/%.def: tests/cases/%.sed $(CHECK_DEF)
	@mkdir -p $(@D)
	sed -f $< $(CHECK_DEF) > $@.new
	@if cmp -s $@.new $(CHECK_DEF); then echo "case $*: the edit changed nothing"; rm $@.new; exit 1; fi
	mv $@.new $@

# Run each case's check on its bad layout, which must fail for the reason that the case names
check-cases: $(addprefix case-,$(CHECK_CASES))

$(addprefix case-,$(CHECK_CASES)): case-%: $(CHECKS_DIR)/cases/%.def
	@set -o pipefail; \
	reason="$$(sed -n 's/^# Expect: //p' tests/cases/$*.sed)"; \
	echo "case $*: expecting '$$reason'"; \
	if $(call check_$(firstword $(subst _, ,$*)),$<,$(CHECKS_DIR)/cases/$*) 2>&1 \
	  | tee $(CHECKS_DIR)/cases/$*.log | sed 's/^/  /'; then \
	  echo "case $*: FAIL, the check passed a bad layout"; exit 1; \
	fi; \
	if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(CHECKS_DIR)/cases/$*.log; then \
	  echo "case $*: FAIL, the check failed for another reason"; exit 1; \
	fi; \
	echo "case $*: PASS, the check failed as expected"

# Clock tree of the routed design, one layout session per corner. Point CLOCK_ODB and
# CLOCK_SPEF at a copy to measure it instead.
CLOCK_ODB     ?= $(BUILD)/flow/final.odb
CLOCK_SPEF    ?= $(BUILD)/flow/final.spef
CLOCK_DIR     ?= $(CHECKS_DIR)/clocks
CLOCK_CORNERS := slow fast typical
CLOCK_LIBS_slow     = $(LIB_FILES)
CLOCK_LIBS_fast     = $(FAST_LIB_FILES)
CLOCK_LIBS_typical  = $(subst _SS_,_TT_,$(LIB_FILES))
CLOCK_CASES   := $(basename $(notdir $(wildcard tests/cases/clocks_*.tcl)))

# Measure corner $(1) into folder $(2), with the Tcl edit $(3) applied first. A session that
# fails leaves no table, which the judgement then counts as a miss.
clock_session = start=$$(date +%s); \
  if CLOCK_CORNER=$(1) CLOCK_LIBS="$(CLOCK_LIBS_$(1))" CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) \
    CLOCK_TABLE=$(2)/clocks_$(1).txt CLOCK_EDIT=$(3) \
    $(call layout_script,$(CHECK_THREADS),scripts/clock_report.tcl) > $(2)/clocks_$(1).log 2>&1; then \
    grep '^clock report:' $(2)/clocks_$(1).log; \
    echo "check-clocks: corner $(1) measured in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -5 $(2)/clocks_$(1).log; \
    echo "check-clocks: corner $(1) failed after $$(( $$(date +%s) - start )) s, see $(2)/clocks_$(1).log"; \
  fi

# Measure every corner into folder $(1) with edit $(2), then judge the tables, with the
# judgement's options $(3)
check_clocks = mkdir -p $(1) && rm -f $(1)/clocks_*.txt && \
  $(foreach corner,$(CLOCK_CORNERS),{ $(call clock_session,$(corner),$(1),$(2)); } && ) \
  python3 scripts/check_clocks.py $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(1)/clocks_$(corner).txt) \
    --report $(1)/clock_check.rpt $(3)

# Run the check in folder $(1) on the layout as Tcl edit $(2) leaves it, with the judgement's
# options $(3): it must fail, for the reason that the edit's Expect line names
clock_case = set -o pipefail; mkdir -p $(CHECKS_DIR)/cases; \
  reason="$$(sed -n 's/^\# Expect: //p' $(2))"; \
  echo "case $(notdir $(1)): expecting '$$reason'"; \
  if ( $(call check_clocks,$(1),$(abspath $(2)),$(3)) ) 2>&1 | tee $(1).log | sed 's/^/  /'; then \
    echo "case $(notdir $(1)): FAIL, the check passed a bad clock tree"; exit 1; \
  fi; \
  if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(1).log; then \
    echo "case $(notdir $(1)): FAIL, the check failed for another reason"; exit 1; \
  fi; \
  echo "case $(notdir $(1)): PASS, the check failed as expected"

.PHONY: check-clocks check-clock-cases $(addprefix case-,$(CLOCK_CASES))

# Hold the routed clock tree to its targets at every corner
check-clocks: $(CLOCK_ODB)
	@$(call check_clocks,$(CLOCK_DIR),)

# Run the check on the routed design as each case's Tcl edit leaves it, which must fail for
# the reason that the case names
check-clock-cases: $(addprefix case-,$(CLOCK_CASES))

$(addprefix case-,$(CLOCK_CASES)): case-%: tests/cases/%.tcl $(CLOCK_ODB)
	@$(call clock_case,$(CHECKS_DIR)/cases/$*,$<,)

# Revision 1's layout is listed as missing the skew target over every sink (tb/pending). No
# change to the flow may make that miss larger, so a check of its own holds core_clk's skew
# over every sink at SS and TT to the figures that the miss was listed with before the clock
# slew repair, those of final DEF a4a13fe1 (run 051). It judges the skew of each clock and not
# of each region, which the clock report judges, and every other item keeps its target, the
# skew of 60 ps at FF included.
CLOCK_LISTED := slow:core_clk=81.6 typical:core_clk=66.2
CLOCK_LISTED_DIR   ?= $(CHECKS_DIR)/clocks_listed
CLOCK_LISTED_CASES := $(basename $(notdir $(wildcard tests/cases/clocklisted_*.tcl)))

.PHONY: check-clocks-listed check-clocks-listed-cases $(addprefix case-,$(CLOCK_LISTED_CASES))
check-clocks-listed: $(CLOCK_ODB)
	@$(call check_clocks,$(CLOCK_LISTED_DIR),,--clock-skew-only --listed $(CLOCK_LISTED))

# The same check must fail on revision 1's layout as each bad case edits it
check-clocks-listed-cases: $(addprefix case-,$(CLOCK_LISTED_CASES))

$(addprefix case-,$(CLOCK_LISTED_CASES)): case-%: tests/cases/%.tcl $(CLOCK_ODB)
	@$(call clock_case,$(CHECKS_DIR)/cases/$*,$<,--clock-skew-only --listed $(CLOCK_LISTED))

# Parasitics of a final layout from OpenROAD's extractor, the engine that the sign-off command
# runs, with the platform's cut resistances (scripts/extract_rcx.tcl). The file and its log
# are written under names of this shell's own and then renamed, so that two makes that
# extract one layout at once neither undo each other's files nor give a reader a part of one.
%/final.rcx.spef: %/final.def scripts/extract_rcx.tcl
	@mkdir -p $(@D)/logs
	@echo "extract: $< to $@, log $(@D)/logs/extract_rcx.log"
	@part=$@.part$$$$; log=$(@D)/logs/extract_rcx.log.part$$$$; status=0; \
	EXTRACT_DEF=$< EXTRACT_SPEF=$$part openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/extract_rcx.tcl \
	  > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -E '^extract: (cut|PASS)' $$log || [ ! -s $$part ]; then \
	  tail -5 $$log; mv $$log $(@D)/logs/extract_rcx.log; rm -f $$part; exit 1; fi; \
	mv $$log $(@D)/logs/extract_rcx.log; mv $$part $@

# Slew on every pin of the routed clock tree, one layout session per corner and mode,
# against the limit that the mode's constraints set, on the parasitics that the sign-off
# command's extraction engine gives. Point SLEW_ODB and SLEW_SPEF at a copy to measure it
# instead.
SLEW_ODB      ?= $(BUILD)/flow/final.odb
SLEW_SPEF     ?= $(BUILD)/flow/final.rcx.spef
SLEW_DIR      ?= $(CHECKS_DIR)/clock_slew
SLEW_CORNERS  := SS TT FF
SLEW_MODES    := func shift
SLEW_LIBS_SS   = $(CLOCK_LIBS_slow)
SLEW_LIBS_TT   = $(CLOCK_LIBS_typical)
SLEW_LIBS_FF   = $(CLOCK_LIBS_fast)
SLEW_SDC_func  = $(SDC_FILE)
SLEW_SDC_shift = $(SHIFT_SDC_FILE)
SLEW_MARGIN   := 5

# Measure corner $(1) in mode $(2) into folder $(3), with constraints $(4) and the Tcl edit
# $(5) applied first. A session that ends without its result line counts as a failure.
slew_session = start=$$(date +%s); status=0; \
  SLEW_CORNER=$(1) SLEW_MODE=$(2) SLEW_LIBS="$(SLEW_LIBS_$(1))" SLEW_SDC=$(4) SLEW_ODB=$(SLEW_ODB) \
    SLEW_SPEF=$(SLEW_SPEF) SLEW_REPORT=$(3)/slew_$(1)_$(2).rpt SLEW_EDIT=$(5) SLEW_MARGIN=$(SLEW_MARGIN) \
    $(call layout_script,$(CHECK_THREADS),scripts/clock_slew.tcl) > $(3)/slew_$(1)_$(2).log 2>&1 || status=$$?; \
  grep -E '^clock slew: (walking|limit|target|[0-9]+ pins read|FAIL|PASS)' $(3)/slew_$(1)_$(2).log | sed 's/^/  /' || true; \
  result="$$(grep '^clock slew result:' $(3)/slew_$(1)_$(2).log || true)"; \
  if [ -n "$$result" ] && [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
  if [ -z "$$result" ]; then \
    tail -5 $(3)/slew_$(1)_$(2).log | sed 's/^/  /'; \
    result="clock slew result: corner $(1) mode $(2) ended without a result, exit $$status"; \
  fi; \
  echo "$$result verdict $$verdict" >> $(3)/summary.new; \
  echo "check-clock-slew: $(1) $(2) $$verdict in $$(( $$(date +%s) - start )) s, see $(3)/slew_$(1)_$(2).log"

# Measure every corner and mode into folder $(1), then write the summary
check_clock_slew = mkdir -p $(1) && rm -f $(1)/slew_*.rpt $(1)/summary.rpt $(1)/summary.new && failed=0 && \
  $(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),{ $(call slew_session,$(corner),$(mode),$(1),$(SLEW_SDC_$(mode)),); } && )) \
  { echo "Clock tree slew, $(SLEW_ODB)"; echo ""; \
    printf '%-6s %-6s %6s %6s %6s %6s %6s %5s %7s %9s  %-7s %s\n' corner mode limit target pins worst sinks over "> target" unreached verdict \
      "worst pin"; \
    awk '/ended without a result/ { printf "%-6s %-6s %s\n", $$5, $$7, substr($$0, index($$0, "ended")); next } \
      { for (i = 3; i < NF; i++) field[$$i] = $$(i + 1); \
        printf "%-6s %-6s %6s %6s %6s %6s %6s %5s %7s %9s  %-7s %s\n", field["corner"], field["mode"], field["limit"], \
          field["target"], field["pins"], field["worst"], field["sink_worst"], field["over"], field["over_target"], \
          field["unreached"], field["verdict"], field["worst_pin"] }' \
      $(1)/summary.new; \
    echo ""; echo "Slews in ps. Worst is over every pin of the tree, sinks over the register and macro clock pins."; \
    echo "Over counts the pins above the limit, on which the verdict rests. Target is the limit less the tree's"; \
    echo "design margin, and > target counts the pins above it."; \
    echo "$$failed of $(words $(foreach corner,$(SLEW_CORNERS),$(SLEW_MODES))) runs failed"; } > $(1)/summary.rpt && \
  rm -f $(1)/summary.new && cat $(1)/summary.rpt && test $$failed -eq 0

.PHONY: check-clock-slew check-clock-slew-cases

# Hold every pin of the routed clock tree to the constraints' slew limit at every corner
check-clock-slew: $(SLEW_ODB) $(SLEW_SPEF)
	@$(call check_clock_slew,$(SLEW_DIR))

# Bad cases, each run at one corner and mode: a Tcl edit of the loaded layout, or a sed
# edit of the mode's constraints. Each must fail for the reason that it names.
SLEW_CASE_CORNER := TT
SLEW_CASE_MODE   := func
SLEW_CASE_DIR     = $(SLEW_DIR)/cases
SLEW_EDIT_CASES  := $(basename $(notdir $(wildcard tests/cases/clockslew_*.tcl)))
SLEW_SDC_CASES   := $(basename $(notdir $(wildcard tests/cases/clockslew_*.sed)))

# Run case $(1) from file $(2) with constraints $(3) and Tcl edit $(4)
slew_case = set -o pipefail; mkdir -p $(SLEW_CASE_DIR)/$(1); failed=0; \
  reason="$$(sed -n 's/^\# Expect: //p' $(2))"; \
  echo "case $(1): expecting '$$reason'"; \
  { $(call slew_session,$(SLEW_CASE_CORNER),$(SLEW_CASE_MODE),$(SLEW_CASE_DIR)/$(1),$(3),$(4)); } | sed 's/^/  /'; \
  cat $(SLEW_CASE_DIR)/$(1)/slew_*.log > $(SLEW_CASE_DIR)/$(1).log; \
  if grep -q 'verdict PASS$$' $(SLEW_CASE_DIR)/$(1)/summary.new; then \
    echo "case $(1): FAIL, the check passed a bad clock tree"; exit 1; \
  fi; \
  if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(SLEW_CASE_DIR)/$(1).log; then \
    echo "case $(1): FAIL, the check failed for another reason"; exit 1; \
  fi; \
  echo "case $(1): PASS, the check failed as expected"

check-clock-slew-cases: $(addprefix case-,$(SLEW_EDIT_CASES) $(SLEW_SDC_CASES)) case-extract_no_cuts

# The extraction for the slew check, given a copy of the platform's wire settings without
# the cut resistances, must stop rather than extract vias without resistance
.PHONY: case-extract_no_cuts
case-extract_no_cuts: $(CHECK_DEF)
	@work=$(CHECKS_DIR)/cases/extract_no_cuts; rm -rf $$work; mkdir -p $$work/platform; \
	grep -v -- '-via ' $(PLATFORM_DIR)/setRC.tcl > $$work/platform/setRC.tcl; \
	if cmp -s $$work/platform/setRC.tcl $(PLATFORM_DIR)/setRC.tcl; then echo "case extract_no_cuts: the edit changed nothing"; exit 1; fi; \
	if PLATFORM_DIR=$$work/platform EXTRACT_DEF=$(CHECK_DEF) EXTRACT_SPEF=$$work/final.rcx.spef \
	  openroad -threads 1 -no_splash -exit scripts/extract_rcx.tcl > $$work/extract.log 2>&1; then \
	  echo "case extract_no_cuts: FAIL, the extraction ran without cut resistances"; exit 1; fi; \
	if ! grep -q 'gives no resistance for V1' $$work/extract.log || [ -e $$work/final.rcx.spef ]; then \
	  echo "case extract_no_cuts: FAIL, the extraction failed for another reason"; tail -5 $$work/extract.log; exit 1; fi; \
	echo "case extract_no_cuts: PASS, the extraction failed as expected"

.PHONY: $(addprefix case-,$(SLEW_EDIT_CASES) $(SLEW_SDC_CASES))

$(addprefix case-,$(SLEW_EDIT_CASES)): case-%: tests/cases/%.tcl $(SLEW_ODB) $(SLEW_SPEF)
	@rm -rf $(SLEW_CASE_DIR)/$*
	@$(call slew_case,$*,$<,$(SLEW_SDC_$(SLEW_CASE_MODE)),$(abspath $<))

$(addprefix case-,$(SLEW_SDC_CASES)): case-%: tests/cases/%.sed $(SLEW_ODB) $(SLEW_SPEF)
	@rm -rf $(SLEW_CASE_DIR)/$*; mkdir -p $(SLEW_CASE_DIR)/$*
	@sed -f $< $(SLEW_SDC_$(SLEW_CASE_MODE)) > $(SLEW_CASE_DIR)/$*/constraints.sdc
	@if cmp -s $(SLEW_CASE_DIR)/$*/constraints.sdc $(SLEW_SDC_$(SLEW_CASE_MODE)); then \
	  echo "case $*: the edit changed nothing"; exit 1; fi
	@$(call slew_case,$*,$<,$(SLEW_CASE_DIR)/$*/constraints.sdc,)

# Standard-cell power of the routed design, idle against full load, at the typical corner
# that sign-off takes for power. Point POWER_LAYOUT at a copy to measure it instead.
POWER_LAYOUT ?= $(ROUTE_DIR)
POWER_DIR    ?= $(CHECKS_DIR)/power
POWER_CORNER := TT
POWER_LIBS    = $(subst _SS_,_$(POWER_CORNER)_,$(LIB_FILES))
POWER_CASES  := $(basename $(notdir $(wildcard tests/cases/power_*.sed)))

# Check the power of the layout in folder $(1), with options $(2)
check_power = python3 scripts/power_ratio.py --netlist $(POWER_LAYOUT)/final.v --def $(POWER_LAYOUT)/final.def \
  --spef $(POWER_LAYOUT)/final.spef --sdc $(SDC_FILE) --liberty $(POWER_LIBS) --corner $(POWER_CORNER) --lef $(SC_LEF) \
  --macro-model $(CHECK_MACROS) --bench $(SIM_BENCH) --period $(SIM_PERIOD) --threads $(CHECK_THREADS) \
  --simulate '$(POWER_SIMULATE)' --activity '$(POWER_ACTIVITY)' --analyze '$(POWER_ANALYZE)' --work $(1) $(2)

.PHONY: check-power check-power-cases $(addprefix case-,$(POWER_CASES))

# Simulate the idle and workload runs on the layout netlist and compare their power
check-power: $(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.spef
	$(call check_power,$(POWER_DIR))

# Run the check with each case's edit of the idle activity (power_idle_*) or the full-load
# activity (power_full_*), which must fail for the reason that the case names. A case's
# Options line can shorten its runs with options that the check itself never takes.
check-power-cases: $(addprefix case-,$(POWER_CASES))

$(addprefix case-,$(POWER_CASES)): case-%: tests/cases/%.sed $(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.spef
	@set -o pipefail; mkdir -p $(POWER_DIR)/cases; \
	reason="$$(sed -n 's/^# Expect: //p' $<)"; \
	options="$$(sed -n 's/^# Options: //p' $<)"; \
	case $* in power_full_*) edit=--full-edit ;; *) edit=--idle-edit ;; esac; \
	echo "case $*: expecting '$$reason'$${options:+, with $$options}"; \
	if $(call check_power,$(POWER_DIR)/cases/$*,$$edit $< $$options) 2>&1 \
	  | tee $(POWER_DIR)/cases/$*.log | sed 's/^/  /'; then \
	  echo "case $*: FAIL, the check passed a bad activity file"; exit 1; \
	fi; \
	if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(POWER_DIR)/cases/$*.log; then \
	  echo "case $*: FAIL, the check failed for another reason"; exit 1; \
	fi; \
	echo "case $*: PASS, the check failed as expected"

# Count the hold buffers of a layout by path class (a report, not a check)
HOLD_DIR ?= $(BUILD)/flow
.PHONY: report-hold
report-hold:
	HOLD_ODB=$(HOLD_DIR)/final.odb HOLD_SPEF=$(HOLD_DIR)/final.spef HOLD_REPORT=$(HOLD_DIR)/reports/hold_buffers.rpt \
	  $(call layout_script,$(CHECK_THREADS),scripts/hold_buffers.tcl) > $(HOLD_DIR)/logs/hold_buffers.log 2>&1 || \
	  { tail -20 $(HOLD_DIR)/logs/hold_buffers.log; exit 1; }
	cat $(HOLD_DIR)/reports/hold_buffers.rpt
