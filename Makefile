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
-include model/model.mk
include tools/sim.mk

.PHONY: help ci check-function check-early check-floorplan signoff

help:
	@echo "make ci          the landing checks (README)"
	@echo "make sim TEST=x  one testbench run in the simulator"
	@echo "make synth|floorplan|place   flow stages"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean build, then sign-off"

# Check the bench, the design and the lock
check-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Check the constraints and taps on the placed design
check-early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# Hold the placement to the floorplan and scan targets
check-floorplan: $(BUILD)/flow/place.def
	python3 scripts/check_floorplan.py $(BUILD)/flow/place.def
