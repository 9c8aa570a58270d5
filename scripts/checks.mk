# Project checks on the layout

CHECKS_DIR    := $(BUILD)/checks
CHECK_DEF     ?= $(BUILD)/flow/place.def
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
