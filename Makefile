# Raisin-VOQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD   := build
CONFIG  := signoff/raisin_voq.toml
# Extra options of the whole sign-off in make signoff, such as --release for a release run
SIGNOFF_FLAGS ?=
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include model/model.mk
include tools/sim.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: help ci check-function check-early check-floorplan check-route-cases own-checks own-cases own-check-cases signoff

CI_STEPS := check-function place check-early check-floorplan route eco check-route own-checks own-cases

help:
	@echo "make ci          the landing checks (README)"
	@echo "make sim TEST=x  one testbench run in the simulator"
	@echo "make synth|floorplan|pdn|scan|place|cts|route|eco|gds   flow stages"
	@echo "make own-checks  the project's own checks on the final layout"
	@echo "make views       hand-off views of the final layout in build/views, each read back"
	@echo "make views-cases each read-back of the views on a bad view"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean build, then sign-off (SIGNOFF_FLAGS=--release for a release)"

# Run every landing check, and count them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the lock, the design, the bench, its coverage and its mutants
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# Check the constraints and taps on the placed design
check-early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# Hold the repaired layout to no rule violation and no unlisted negative slack
check-route: $(BUILD)/flow/final.odb
	python3 scripts/check_route.py $(BUILD)/flow/reports $(BUILD)/flow/logs/eco.log signoff/pending

# See the check fail on a timing report and a log edited by each case, against an empty list
ROUTE_CASES := $(basename $(notdir $(wildcard tests/cases/route_*.sed)))
check-route-cases: $(BUILD)/flow/final.odb
	@for case in $(ROUTE_CASES); do \
	  work=$(BUILD)/checks/cases/$$case; rm -rf $$work; mkdir -p $$work/reports $$work/logs; \
	  reason="$$(sed -n 's/^# Expect: //p' tests/cases/$$case.sed)"; \
	  sed -f tests/cases/$$case.sed $(BUILD)/flow/reports/eco_timing.rpt > $$work/reports/eco_timing.rpt; \
	  sed -f tests/cases/$$case.sed $(BUILD)/flow/logs/eco.log > $$work/logs/eco.log; \
	  if cmp -s $$work/reports/eco_timing.rpt $(BUILD)/flow/reports/eco_timing.rpt && \
	     cmp -s $$work/logs/eco.log $(BUILD)/flow/logs/eco.log; then \
	    echo "case $$case: FAIL, the edit changed nothing"; exit 1; fi; \
	  touch $$work/pending; \
	  if python3 scripts/check_route.py $$work/reports $$work/logs/eco.log $$work/pending > $$work/check.log 2>&1; then \
	    echo "case $$case: FAIL, the check passed a bad layout"; exit 1; fi; \
	  if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $$work/check.log; then \
	    echo "case $$case: FAIL, the check failed for another reason"; cat $$work/check.log; exit 1; fi; \
	  echo "case $$case: PASS, the check failed as expected"; \
	done

# Hold the placement to the floorplan and scan targets, then see each bad case fail for
# the reason that it names
check-floorplan: $(BUILD)/flow/place.def
	python3 scripts/check_floorplan.py $(BUILD)/flow/place.def
	@for case in tests/cases/floorplan_*.sed; do \
	  reason="$$(sed -n 's/^# Expect: //p' $$case)"; \
	  echo "case $$case: expecting '$$reason'"; \
	  sed -f $$case $(BUILD)/flow/place.def > $(BUILD)/flow/bad_case.def; \
	  if cmp -s $(BUILD)/flow/place.def $(BUILD)/flow/bad_case.def; then echo "case $$case: the edit changed nothing"; exit 1; fi; \
	  if python3 scripts/check_floorplan.py $(BUILD)/flow/bad_case.def > $(BUILD)/flow/bad_case.log; then \
	    echo "case $$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $(BUILD)/flow/bad_case.log; then \
	    echo "case $$case: the check failed for another reason"; exit 1; \
	  fi; \
	  echo "case $$case: failed as expected"; \
	done; \
	rm -f $(BUILD)/flow/bad_case.def $(BUILD)/flow/bad_case.log

# Run the project's own checks on the final layout, each under its key in signoff/pending
OWN_CHECKS := equiv_final:equiv-final scan_shift:check-scan xprop_reset:check-xprop cell_mix:check-mix \
  clock_report:check-clocks clock_slew:check-clock-slew power_ratio:check-power

own-checks:
	@failed=0; \
	for entry in $(OWN_CHECKS); do \
	  scripts/own_check.sh $${entry%%:*} $(MAKE) --no-print-directory $${entry#*:} || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# See each own check fail on its bad inputs
own-cases: check-route-cases check-cases check-clock-cases check-clock-slew-cases check-power-cases equiv-final-cases \
  own-check-cases

# See the open-item rule fail on a listed pass and on an unlisted miss
own-check-cases:
	@mkdir -p $(BUILD)/checks
	@printf 'listed_pass    a row that no miss stands under\n' > $(BUILD)/checks/pending_case
	@if PENDING=$(BUILD)/checks/pending_case scripts/own_check.sh listed_pass true; then \
	  echo "case listed_pass: FAIL, a listed pass was let through"; exit 1; fi
	@echo "case listed_pass: PASS, the listed pass failed as expected"
	@if PENDING=$(BUILD)/checks/pending_case scripts/own_check.sh unlisted_miss false; then \
	  echo "case unlisted_miss: FAIL, an unlisted miss was let through"; exit 1; fi
	@echo "case unlisted_miss: PASS, the unlisted miss failed as expected"

# Build every stage to GDS, then run the project's own checks and the whole sign-off, which
# runs even where an own check fails
signoff: $(BUILD)/flow/final.gds
	@status=0; \
	$(MAKE) --no-print-directory check-route own-checks || status=1; \
	signoff run $(CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/raisin_voq || status=1; \
	exit $$status
