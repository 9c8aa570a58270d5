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
include flow/revision2.mk
include flow/grade.mk

# The hand-off is revision 2's layout, and the grade's in a folder of its own
VIEWS_LAYOUT := $(REV2_DIR)
include flow/views.mk

# Write the grade's views by the same rules, with the grade's constraints
.PHONY: grade-views
grade-views:
	$(MAKE) --no-print-directory views VIEWS_GRADE=1 VIEWS_DIR=$(BUILD)/views_$(GRADE) VIEWS_LAYOUT=$(GRADE_DIR) \
	  SDC_FILE=$(GRADE_SDC) $(GRADE_BUILT)

ifndef VIEWS_GRADE
views: grade-views
endif

.PHONY: help ci check-function check-early check-floorplan check-route-cases own-checks own-cases own-check-cases signoff

help:
	@echo "make ci          the landing checks (README)"
	@echo "make sim TEST=x  one testbench run in the simulator"
	@echo "make synth|floorplan|pdn|scan|place|cts|route|gds   flow stages of revision 1"
	@echo "make rev2-synth|rev2-place|rev2-route|rev2-final|rev2-gds   flow stages of revision 2 in build/rev2"
	@echo "make rev2        revision 2's layout to GDS, from the RTL with REV2_PATCHES applied in order"
	@echo "make picture-routed|rev2-picture-routed   routed layout of revision 1 or 2 with its clock nets"
	@echo "make own-checks  the project's own checks on the final layout"
	@echo "make grade       the 1.2 GHz grade, a timing ECO of revision 2's layout, to GDS"
	@echo "make views       hand-off views of revision 2 in build/views and of the grade in build/views_1200, each read back"
	@echo "make views-cases each read-back of the views on a bad view"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every layout from a clean build, then the three sign-offs (SIGNOFF_FLAGS=--release for a release)"

# Landing checks, each step a make target with its own log in $(CI_DIR). Steps run side by
# side within CI_THREADS, each started once the step that it waits for has passed, in the order
# listed here so that the longest start first. A step that only reads a layout waits for the
# stage that writes it, so that no two makes build one target at once.
CI_DIR      := $(BUILD)/ci
CI_THREADS  ?= $(shell nproc)
CI_FLOW     := place route rev1-final
CI_EXTRACT  := extract rev2-extract grade-extract
CI_PLACED   := check-early check-floorplan
CI_ROUTED    = check-power $(addprefix case-,$(POWER_CASES)) check-scan $(addprefix case-,$(CHECK_CASES)) \
  equiv-final $(addprefix case-,$(EQUIV_CASES)) check-clocks check-clocks-listed $(addprefix case-,$(CLOCK_LISTED_CASES)) \
  check-clock-slew \
  $(addprefix case-,$(SLEW_EDIT_CASES) $(SLEW_SDC_CASES)) case-extract_no_cuts check-xprop check-mix check-route check-route-cases \
  own-check-cases
CI_STEPS     = rev2-src $(CI_REV2_FLOW) $(CI_GRADE_FLOW) $(CI_FLOW) check-function rev2-check-function $(CI_PLACED) \
  $(CI_REV2_PLACED) $(CI_EXTRACT) $(CI_GRADE_ROUTED) $(CI_REV2_ROUTED) $(CI_ROUTED) rev2-formal rev2-formal-cases \
  check-grades
# Steps that read the parasitics of the sign-off extractor, which a step of its own writes
# once for each layout
CI_SLEW      = check-clock-slew $(addprefix case-,$(SLEW_EDIT_CASES) $(SLEW_SDC_CASES))

# Revision 2: its layout through the timing repair stage, its function checks on the patched
# copy, the early and floorplan checks on its placement, the proof and the own checks on the
# final layout
CI_REV2_FLOW   := rev2-place rev2-route rev2-final
CI_REV2_PLACED := rev2-check-early rev2-check-floorplan
CI_REV2_ROUTED := rev2-check-power rev2-equiv-final rev2-check-scan rev2-check-xprop \
  rev2-check-clocks $(addprefix rev2-case-,$(CLOCK_CASES)) rev2-check-clock-slew rev2-check-mix rev2-check-route

# The 1.2 GHz grade: its timing ECO through detailed routing, its early check, the frozen
# check, the proof of its netlist and the own checks on its layout
CI_GRADE_FLOW   := grade-finish
CI_GRADE_ROUTED := grade-check-power grade-check-early grade-check-frozen grade-equiv-final grade-check-scan \
  grade-check-xprop grade-check-clocks grade-check-clock-slew grade-check-mix grade-check-route grade-check-floorplan

# Threads of each step, and the step that it waits for. The sign-off command runs four jobs
# in check-function and three at a time in check-early.
CI_ONE_THREAD = check-floorplan check-mix $(addprefix case-,$(filter mix_%,$(CHECK_CASES))) check-route \
  check-route-cases own-check-cases rev2-src rev2-check-floorplan rev2-check-mix rev2-check-route rev2-formal \
  rev2-formal-cases grade-check-mix grade-check-route grade-check-frozen grade-check-floorplan check-grades
ci_threads = $(strip \
  $(if $(filter $(CI_FLOW) $(CI_REV2_FLOW) $(CI_GRADE_FLOW) equiv-final rev2-equiv-final grade-equiv-final \
    $(addprefix case-,$(EQUIV_CASES)),$(1)),$(THREADS), \
  $(if $(filter check-function rev2-check-function,$(1)),4, \
  $(if $(filter check-early rev2-check-early grade-check-early,$(1)),3, \
  $(if $(filter $(CI_ONE_THREAD),$(1)),1,$(CHECK_THREADS))))))
ci_after = $(strip \
  $(if $(filter place rev2-place rev2-check-function rev2-formal rev2-formal-cases,$(1)),rev2-src, \
  $(if $(filter route $(CI_PLACED),$(1)),place, \
  $(if $(filter rev1-final,$(1)),route, \
  $(if $(filter $(CI_SLEW),$(1)),extract, \
  $(if $(filter rev2-check-clock-slew,$(1)),rev2-extract, \
  $(if $(filter grade-check-clock-slew,$(1)),grade-extract, \
  $(if $(filter $(CI_ROUTED) extract,$(1)),rev1-final, \
  $(if $(filter rev2-route $(CI_REV2_PLACED),$(1)),rev2-place, \
  $(if $(filter rev2-final,$(1)),rev2-route, \
  $(if $(filter $(CI_REV2_ROUTED) $(CI_GRADE_FLOW) rev2-extract,$(1)),rev2-final, \
  $(if $(filter $(CI_GRADE_ROUTED) grade-extract,$(1)),grade-finish))))))))))))

# Run every landing check, and count them
ci:
	@mkdir -p $(CI_DIR)
	@CI_DIR=$(CI_DIR) CI_THREADS=$(CI_THREADS) MAKE="$(MAKE)" OWN_CHECKS="$(OWN_CHECKS) $(REV2_OWN_CHECKS) $(GRADE_OWN_CHECKS) g$(GRADE)_frozen:grade-check-frozen" \
	  bash -c "$$CI_SCHEDULE" ci \
	  $(foreach step,$(CI_STEPS),$(step):$(call ci_threads,$(step)):$(call ci_after,$(step)))

define ci_schedule
set -u
declare -A threads after state started own running
for entry in $OWN_CHECKS; do own[${entry#*:}]=${entry%%:*}; done
steps=()
for entry in "$@"; do
  IFS=: read -r step count wait <<< "$entry"
  steps+=("$step"); threads[$step]=$count; after[$step]=$wait; state[$step]=waiting
  rm -f "$CI_DIR/$step.log" "$CI_DIR/$step.time"
done
busy=0; peak=0; begin=$(date +%s)
trap 'kill "${!running[@]}" 2> /dev/null; exit 130' INT TERM

# Start a step in the background, an own check under its key in the open items
launch() {
  local step=$1 command=("$MAKE" --no-print-directory "$1")
  if [ -n "${own[$step]:-}" ]; then command=(scripts/own_check.sh "${own[$step]}" "${command[@]}"); fi
  if [ -x /usr/bin/time ]; then command=(/usr/bin/time -f %M -o "$CI_DIR/$step.time" "${command[@]}"); fi
  "${command[@]}" > "$CI_DIR/$step.log" 2>&1 < /dev/null &
  running[$!]=$step; started[$step]=$(date +%s); state[$step]=running
  busy=$((busy + ${threads[$step]})); peak=$((busy > peak ? busy : peak))
  echo "ci: $step started on ${threads[$step]} threads, $busy of $CI_THREADS in use, log $CI_DIR/$step.log"
}

# Print a step's verdict, its time and its largest process
finish() {
  local step=$1 status=$2 seconds=$(( $(date +%s) - ${started[$1]} )) memory=""
  busy=$((busy - ${threads[$step]}))
  if [ -s "$CI_DIR/$step.time" ]; then
    memory="largest process $(tail -n 1 "$CI_DIR/$step.time" | awk '{ printf "%.2f", $1 / 1048576 }') GB"
  fi
  if [ "$status" -eq 0 ]; then
    state[$step]=passed; verdict=PASS
  else
    state[$step]=failed; verdict=FAIL
    tail -n 15 "$CI_DIR/$step.log" | sed "s/^/  $step | /"
  fi
  echo "$step $verdict $seconds $memory" >> "$CI_DIR/summary.new"
  echo "ci: $step: $verdict in $seconds s${memory:+, $memory}"
}

rm -f "$CI_DIR/summary.new"
while :; do
  for step in "${steps[@]}"; do
    [ "${state[$step]}" = waiting ] || continue
    wait_for=${after[$step]}
    if [ -n "$wait_for" ]; then
      case ${state[$wait_for]} in
        passed) ;;
        failed|skipped)
          state[$step]=skipped
          echo "$step FAIL 0 not run because $wait_for failed" >> "$CI_DIR/summary.new"
          echo "ci: $step: FAIL, not run because $wait_for failed"
          continue ;;
        *) continue ;;
      esac
    fi
    if [ $busy -gt 0 ] && [ $((busy + ${threads[$step]})) -gt "$CI_THREADS" ]; then continue; fi
    launch "$step"
  done
  [ ${#running[@]} -gt 0 ] || break
  status=0
  wait -n -p done_pid || status=$?
  step=${running[$done_pid]}
  unset "running[$done_pid]"
  finish "$step" "$status"
done

# Summarize in the order of the list
echo ""
echo "Landing checks, $CI_THREADS threads at most, $peak at the peak"
printf '%-40s %-7s %8s  %s\n' step verdict seconds note
passed=0; failed=0
for step in "${steps[@]}"; do
  read -r _ verdict seconds note <<< "$(grep -m1 "^$step " "$CI_DIR/summary.new")"
  printf '%-40s %-7s %8s  %s\n' "$step" "$verdict" "$seconds" "$note"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "total $(( $(date +%s) - begin )) s"
mv "$CI_DIR/summary.new" "$CI_DIR/summary.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
endef
export CI_SCHEDULE := $(value ci_schedule)

# Check the lock, the design, the bench, its coverage and its mutants
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# The same on revision 2's patched copy of the RTL and bench
rev2-check-function: $(REV2_DIR)/design.json
	signoff run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/rev2_function

# See that each grade's constraints are what its periods and budgets give, and that the
# design description gives the 1.1 GHz periods, then see the check fail on an edited budget
# and an edited period
.PHONY: check-grades
check-grades:
	python3 scripts/make_sdc.py --check
	@for case in "edited_budget|constraints/func_1200.sdc|s/-max 376 \$$flit_inputs/-max 377 \$$flit_inputs/|func_1200.sdc is not what" \
	  "edited_period|design.json|s/0.909/0.91/|design.json gives core_clk 0.91 ns"; do \
	  IFS='|' read -r name file edit reason <<< "$$case"; \
	  work=$(BUILD)/checks/grades_cases/$$name; rm -rf $$work; mkdir -p $$work/scripts; \
	  cp -r constraints design.json $$work/; cp scripts/make_sdc.py $$work/scripts/; \
	  sed -i "$$edit" $$work/$$file; \
	  if cmp -s $$work/$$file $$file; then echo "case $$name: the edit changed nothing"; exit 1; fi; \
	  if python3 $$work/scripts/make_sdc.py --check > $$work/check.log 2>&1; then \
	    echo "case $$name: FAIL, the check passed a bad input"; exit 1; fi; \
	  grep -qF "$$reason" $$work/check.log || \
	    { echo "case $$name: FAIL, the check failed for another reason"; cat $$work/check.log; exit 1; }; \
	  echo "case $$name: PASS, the check failed as expected"; \
	done

# Revision 1's repaired layout, a step of the landing checks
.PHONY: rev1-final
rev1-final: $(BUILD)/flow/final.odb

# The sign-off extractor's parasitics of revision 1's final layout, a step of the landing
# checks that the slew check and its bad cases wait for
.PHONY: extract
extract: $(SLEW_SPEF)

# Check the constraints and taps on the placed design
check-early: $(BUILD)/flow/place.def
	signoff run $(CONFIG) --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early

# Hold the repaired layout to no rule violation and no unlisted negative slack
check-route: $(BUILD)/flow/final.odb
	python3 scripts/check_route.py $(BUILD)/flow/reports $(BUILD)/flow/logs/eco.log tb/pending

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

# Run the project's own checks on the final layout, each under its key in tb/pending
OWN_CHECKS := equiv_final:equiv-final scan_shift:check-scan xprop_reset:check-xprop cell_mix:check-mix \
  clock_report:check-clocks clock_listed:check-clocks-listed clock_slew:check-clock-slew power_ratio:check-power

own-checks:
	@failed=0; \
	for entry in $(OWN_CHECKS); do \
	  scripts/own_check.sh $${entry%%:*} $(MAKE) --no-print-directory $${entry#*:} || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# See each own check fail on its bad inputs
own-cases: check-route-cases check-cases rev2-check-clock-cases check-clocks-listed-cases check-clock-slew-cases check-power-cases equiv-final-cases \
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

# Build the three layouts to GDS, run the project's own checks on each, then the whole
# sign-off of each configuration, which runs even where an own check fails. The sign-offs run
# one after the other: two side by side ran out of the machine's 47 GB (release 1.2, run 024).
signoff: $(BUILD)/flow/final.gds $(REV2_DIR)/final.gds $(GRADE_DIR)/final.gds $(GRADE_DIR)/design.json
	@status=0; \
	$(MAKE) --no-print-directory check-route own-checks || status=1; \
	$(MAKE) --no-print-directory rev2-check-route rev2-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-check-route grade-own-checks || status=1; \
	mkdir -p $(BUILD)/signoff; \
	for config in $(CONFIG) $(REV2_CONFIG) $(GRADE_CONFIG); do \
	  name=$$(basename $$config .toml); \
	  echo "sign-off of $$config, log in $(BUILD)/signoff/$$name.log"; \
	  signoff run $$config -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF)' $(BUILD)/signoff/$$name.log; \
	done; \
	exit $$status
