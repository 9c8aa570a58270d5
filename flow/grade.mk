# The 1.2 GHz speed grade of revision 2

GRADE        := 1200
GRADE_DIR    := $(BUILD)/g$(GRADE)
GRADE_SDC    := constraints/func_$(GRADE).sdc
GRADE_CONFIG := signoff/raisin_voq_$(GRADE).toml
PROFILE_NEAR ?= 100

# Timing profile of revision 2's routed layout against the grade's constraints, at each
# corner in a session of its own, with no repair. PROFILE_LAYOUT=$(GRADE_DIR) with another
# PROFILE_DIR profiles the grade's own layout.
PROFILE_LAYOUT ?= $(REV2_DIR)
PROFILE_DIR ?= $(GRADE_DIR)/profile
PROFILE_CORNERS := SS TT FF
.PHONY: grade-profile $(addprefix grade-profile-,$(PROFILE_CORNERS))
grade-profile: $(addprefix grade-profile-,$(PROFILE_CORNERS))
	python3 scripts/grade_profile.py $(PROFILE_DIR) $(PROFILE_CORNERS) | tee $(PROFILE_DIR)/classes.txt

$(addprefix grade-profile-,$(PROFILE_CORNERS)): grade-profile-%: $(PROFILE_LAYOUT)/final.odb $(PROFILE_LAYOUT)/final.spef \
  $(GRADE_SDC) $(SHIFT_SDC_FILE) flow/grade_profile.tcl
	@mkdir -p $(PROFILE_DIR)
	PROFILE_ODB=$(PROFILE_LAYOUT)/final.odb PROFILE_SPEF=$(PROFILE_LAYOUT)/final.spef PROFILE_CORNER=$* \
	  PROFILE_FUNC_SDC=$(GRADE_SDC) PROFILE_NEAR=$(PROFILE_NEAR) PROFILE_OUT=$(PROFILE_DIR)/$* \
	  $(call layout_script,$(THREADS),flow/grade_profile.tcl) > $(PROFILE_DIR)/$*.log 2>&1
	cat $(PROFILE_DIR)/$*_summary.rpt

# The same at the slow corner with the constraints of another core period, its port
# budgets scaled as in the grades, to find the shortest period that the layout meets:
# make grade-period PERIOD=860
.PHONY: grade-period
grade-period: $(REV2_DIR)/final.odb $(REV2_DIR)/final.spef scripts/make_sdc.py constraints/func.sdc.in \
  $(SHIFT_SDC_FILE) flow/grade_profile.tcl
	@test -n "$(PERIOD)" || { echo "grade-period: give PERIOD in ps"; exit 1; }
	@mkdir -p $(PROFILE_DIR)/period
	python3 scripts/make_sdc.py --period $(PERIOD) --out $(PROFILE_DIR)/period/func_$(PERIOD).sdc
	PROFILE_ODB=$(REV2_DIR)/final.odb PROFILE_SPEF=$(REV2_DIR)/final.spef PROFILE_CORNER=SS \
	  PROFILE_FUNC_SDC=$(PROFILE_DIR)/period/func_$(PERIOD).sdc PROFILE_NEAR=0 PROFILE_OUT=$(PROFILE_DIR)/period/SS_$(PERIOD) \
	  $(call layout_script,$(THREADS),flow/grade_profile.tcl) > $(PROFILE_DIR)/period/SS_$(PERIOD).log 2>&1
	cat $(PROFILE_DIR)/period/SS_$(PERIOD)_summary.rpt

# Timing ECO on revision 2's routed layout: threshold swaps in place on the paths that miss,
# then hold, slew and load repair on logic cells, with placement and the clock tree held
export GRADE_SDC
GRADE_START := $(REV2_DIR)/final.odb
GRADE_SCRIPTS := flow/grade_eco.tcl flow/rev2_common.tcl flow/clocks.tcl flow/common.tcl flow/electrical.sdc \
  $(GRADE_SDC) $(SHIFT_SDC_FILE) flow/route.mk flow/grade.mk
$(GRADE_DIR)/eco.odb: export RESULTS_DIR := $(GRADE_DIR)
$(GRADE_DIR)/eco.odb: export REPORTS_DIR := $(GRADE_DIR)/reports
$(GRADE_DIR)/eco.odb: export LOG_DIR := $(GRADE_DIR)/logs
$(GRADE_DIR)/eco.odb: export GRADE_START := $(GRADE_START)
$(GRADE_DIR)/eco.odb: export GRADE_SWAP_ROUNDS := 4
$(GRADE_DIR)/eco.odb: export GRADE_SWAP_PATHS := 3
$(GRADE_DIR)/eco.odb: export GRADE_AREA_PER_PERIOD := 20
$(GRADE_DIR)/eco.odb: export GRADE_SLEW_MARGIN := 5
$(GRADE_DIR)/eco.inputs: $(GRADE_SCRIPTS)
$(GRADE_DIR)/eco.odb: $(GRADE_START).sum $(GRADE_DIR)/eco.inputs
	$(call run_stage,flow/grade_eco.tcl,grade_eco)

# Route the repairs' nets, fill the rows and time the extracted layout
$(GRADE_DIR)/final.odb: export RESULTS_DIR := $(GRADE_DIR)
$(GRADE_DIR)/final.odb: export REPORTS_DIR := $(GRADE_DIR)/reports
$(GRADE_DIR)/final.odb: export LOG_DIR := $(GRADE_DIR)/logs
$(GRADE_DIR)/finish.inputs: flow/grade_finish.tcl $(GRADE_SCRIPTS)
$(GRADE_DIR)/final.odb: $(GRADE_DIR)/eco.odb.sum $(GRADE_DIR)/finish.inputs
	$(call run_stage,flow/grade_finish.tcl,grade_finish)

$(GRADE_DIR)/final.def $(GRADE_DIR)/final.v $(GRADE_DIR)/final.spef: $(GRADE_DIR)/final.odb ;

$(GRADE_DIR)/%.sum: $(GRADE_DIR)/%
	@stamp=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$stamp; \
	if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi

# GDS of the grade's layout
$(GRADE_DIR)/gds.inputs: scripts/gds.py flow/route.mk flow/grade.mk
$(GRADE_DIR)/final.gds: $(GRADE_DIR)/final.def.sum $(GRADE_DIR)/gds.inputs
	@mkdir -p $(GRADE_DIR)/logs
	klayout -zz -r scripts/gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$(GRADE_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd out=$(GRADE_DIR)/final.new.gds 2>&1 | tee $(GRADE_DIR)/logs/gds.log
	mv $(GRADE_DIR)/final.new.gds $@

.PHONY: grade-eco grade-finish grade-gds grade
grade-eco: $(GRADE_DIR)/eco.odb
grade-finish: $(GRADE_DIR)/final.odb
grade-gds grade: $(GRADE_DIR)/final.gds

# Project checks on the grade's layout: revision 1's checks at the grade's periods, each
# under its key in tb/pending
GRADE_PERIOD_NS := $(shell python3 -c 'import tomllib; print(tomllib.load(open("constraints/grades.toml", "rb"))["grade"]["$(GRADE)"]["core_clk_ps"] / 1000)')
GRADE_CHECK_VARS = CHECKS_DIR=$(GRADE_DIR)/checks CHECK_DEF=$(GRADE_DIR)/final.def \
  CLOCK_ODB=$(GRADE_DIR)/final.odb CLOCK_SPEF=$(GRADE_DIR)/final.spef CLOCK_DIR=$(GRADE_DIR)/checks/clocks \
  SLEW_ODB=$(GRADE_DIR)/final.odb SLEW_SPEF=$(GRADE_DIR)/final.rcx.spef SLEW_DIR=$(GRADE_DIR)/checks/clock_slew \
  POWER_LAYOUT=$(GRADE_DIR) POWER_DIR=$(GRADE_DIR)/checks/power SIM_BENCH="$(REV2_BENCH)" \
  SDC_FILE=$(GRADE_SDC) SIM_PERIOD=$(GRADE_PERIOD_NS)
GRADE_EQUIV_VARS = FINAL_NETLIST=$(GRADE_DIR)/final.v FINAL_SYNTH_NETLIST=$(REV2_DIR)/synth.v \
  FINAL_SYNTH_STAGES=$(REV2_DIR)/synth_stages EQUIV_FINAL_DIR=$(GRADE_DIR)/equiv_final \
  VERILOG_FILES="$(REV2_VERILOG_FILES)"
# The sub-makes take both layouts as built, so that the grade's settings reach no stage
GRADE_BUILT = $(REV2_BUILT) $(addprefix -o ,$(addprefix $(GRADE_DIR)/,final.odb final.def final.v final.spef))
GRADE_OWN_CHECKS := g1200_equiv_final:grade-equiv-final g1200_scan_shift:grade-check-scan \
  g1200_xprop_reset:grade-check-xprop g1200_cell_mix:grade-check-mix g1200_clock_report:grade-check-clocks \
  g1200_clock_slew:grade-check-clock-slew g1200_power_ratio:grade-check-power g1200_floorplan:grade-check-floorplan

.PHONY: grade-check-route grade-own-checks grade-equiv-final grade-check-floorplan grade-check-frozen grade-design \
  $(addprefix grade-check-,scan xprop mix clocks clock-slew power)

# Design description of the grade: revision 2's, with the grade's periods
$(GRADE_DIR)/design.json: $(REV2_DIR)/design.json constraints/grades.toml scripts/make_sdc.py
	@mkdir -p $(GRADE_DIR)
	python3 scripts/make_sdc.py --grade $(GRADE) --design $(REV2_DIR)/design.json --out $@

grade-design: $(GRADE_DIR)/design.json

# Hold the grade's layout to no rule violation and no unlisted negative slack
grade-check-route: $(GRADE_DIR)/final.odb
	python3 scripts/check_route.py $(GRADE_DIR)/reports $(GRADE_DIR)/logs/grade_finish.log tb/pending

# Prove the grade's netlist equal to revision 2's patched RTL, through its netlist
grade-equiv-final: $(GRADE_DIR)/final.v $(REV2_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-final $(GRADE_EQUIV_VARS) $(GRADE_BUILT)

$(addprefix grade-check-,scan xprop mix clocks clock-slew power): grade-check-%: $(GRADE_DIR)/final.odb $(GRADE_DIR)/final.spef
	$(MAKE) --no-print-directory check-$* $(GRADE_CHECK_VARS) $(GRADE_BUILT)

# The sign-off extractor's parasitics of the grade's layout, which the slew check reads
.PHONY: grade-extract
grade-extract: $(GRADE_DIR)/final.odb
	$(MAKE) --no-print-directory $(GRADE_DIR)/final.rcx.spef $(GRADE_BUILT)

# Hold the grade's placement to the floorplan and scan targets
grade-check-floorplan: $(GRADE_DIR)/final.def
	python3 scripts/check_floorplan.py $(GRADE_DIR)/final.def

grade-own-checks:
	@failed=0; \
	for entry in $(GRADE_OWN_CHECKS); do \
	  scripts/own_check.sh $${entry%%:*} $(MAKE) --no-print-directory $${entry#*:} || failed=$$((failed + 1)); \
	done; \
	echo "grade own checks: $$failed failed"; \
	test $$failed -eq 0

# Frozen parts of the grade's layout against revision 2's, by the sign-off command
grade-check-frozen: $(GRADE_DIR)/final.def $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only frozen -v --out $(BUILD)/signoff/g$(GRADE)_frozen

# Draw the grade's layout with its changed cells marked
.PHONY: grade-picture
grade-picture: $(GRADE_DIR)/reports/grade.png

# Check the grade's constraints on its repaired placement, before routing, from a DEF
# because the sign-off's tools cannot read the layout tool's database
$(GRADE_DIR)/eco.def: $(GRADE_DIR)/eco.odb flow/write_def.tcl
	DEF_ODB=$< DEF_OUT=$@ $(call layout_script,1,flow/write_def.tcl) > $(GRADE_DIR)/logs/eco_def.log 2>&1

.PHONY: grade-check-early
grade-check-early: $(GRADE_DIR)/eco.def $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/eco.def --out $(BUILD)/signoff/g$(GRADE)_early

$(GRADE_DIR)/reports/grade.png: $(GRADE_DIR)/final.def flow/grade_picture.tcl
	rm -f $@
	GRADE_DIR=$(GRADE_DIR) GRADE_START_DEF=$(REV2_DIR)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/grade_picture.tcl > $(GRADE_DIR)/logs/picture.log 2>&1
	test -s $@
