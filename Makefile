# Raisin-VOQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD   := build
CONFIG  := signoff/raisin_voq.toml
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include model/model.mk
include tools/sim.mk
include scripts/checks.mk

.PHONY: help ci check-function check-early check-floorplan signoff

CI_STEPS := check-function place check-early check-floorplan checks check-cases equiv route check-route

help:
	@echo "make ci          the landing checks (README)"
	@echo "make sim TEST=x  one testbench run in the simulator"
	@echo "make synth|floorplan|place   flow stages"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean build, then sign-off"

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

# Hold the routed design to no rule violation and no unlisted negative slack
check-route: $(BUILD)/flow/final.odb
	python3 scripts/check_route.py $(BUILD)/flow/reports $(BUILD)/flow/logs/route.log signoff/pending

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

# Build every stage to GDS, then run the whole sign-off and the project's own checks
signoff: $(BUILD)/flow/final.gds
	$(MAKE) --no-print-directory checks check-route
	signoff run $(CONFIG) -j 4 --out $(BUILD)/signoff/raisin_voq
