# Hand-off views of raisin_voq

VIEWS_DIR      := $(BUILD)/views
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_CHECKS   := $(VIEWS_DIR)/checks
VIEWS_LAYOUT   ?= $(BUILD)/flow
VIEWS_THREADS  := 3
VIEWS_CORNERS  := SS TT FF
VIEWS_LIBS_SS   = $(LIB_FILES)
VIEWS_LIBS_TT   = $(subst _SS_,_TT_,$(LIB_FILES))
VIEWS_LIBS_FF   = $(FAST_LIB_FILES)
VIEWS_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYERS := M8 M9
VIEWS_SUPPLIES := VDD POWER VSS GROUND
VIEWS_CLOCKS   := core_clk cfg_clk
VIEWS_CASES    := $(basename $(notdir $(wildcard tests/cases/views_*.sed)))

VIEWS_FILES := $(addprefix $(VIEWS_DIR)/raisin_voq,.gds .lef .v _pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_READS := lef netlist gds sdc_func sdc_shift $(foreach corner,$(VIEWS_CORNERS),liberty_$(corner) spef_$(corner))

.PHONY: views views-cases views-layout $(addprefix case-,$(VIEWS_CASES))

views: $(VIEWS_FILES) $(addprefix $(VIEWS_CHECKS)/,$(addsuffix .pass,$(VIEWS_READS)))
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR), each read back:"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | awk '{printf "  %-24s %12d bytes\n", $$9, $$5}'

# Take the final layout as it stands. Only a missing file is built by the flow, so that a
# layout copied from another build is not routed again.
VIEWS_INPUTS := $(addprefix $(VIEWS_LAYOUT)/,final.odb final.spef final.gds)

$(VIEWS_WORK)/layout.stamp: $(foreach file,$(VIEWS_INPUTS),$(if $(wildcard $(file)),,$(file))) views-layout
	@mkdir -p $(@D)
	@stat -c '%n %s %Y' $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: layout taken from $(VIEWS_LAYOUT)"; fi

views-layout: ;

# Elaborate the RTL, with the kit's cells as black boxes, and list its ports
$(VIEWS_WORK)/rtl_ports.json: design.json $(VERILOG_FILES) scripts/views_check.py
	@mkdir -p $(@D)
	@echo "views: listing the ports of the RTL"
	yosys -q -l $(VIEWS_WORK)/rtl.log -p "$(foreach lib,$(LIB_FILES),read_liberty -lib $(lib);) \
	  read_slang --top $(DESIGN_NAME) $(VERILOG_FILES); select $(DESIGN_NAME); write_json -selected $(VIEWS_WORK)/rtl.json"
	python3 scripts/views_check.py rtl $(VIEWS_WORK)/rtl.json $@ --top $(DESIGN_NAME)

# Write the abstract, both netlists and the constraints of both modes in one layout session
VIEWS_SESSION := $(VIEWS_WORK)/abstract.lef $(VIEWS_DIR)/raisin_voq.v $(VIEWS_DIR)/raisin_voq_pg.v \
  $(VIEWS_DIR)/raisin_voq_func.sdc $(VIEWS_DIR)/raisin_voq_shift.sdc

$(VIEWS_SESSION) &: $(VIEWS_WORK)/layout.stamp flow/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@echo "views: writing the abstract, the netlists and the constraints of func and shift"
	@start=$$(date +%s); \
	if ! VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_LAYOUT)/final.odb \
	  VIEWS_SPEF=$(VIEWS_LAYOUT)/final.spef VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))") \
	  VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" \
	  $(call layout_script,$(VIEWS_THREADS),flow/views.tcl) > $(VIEWS_WORK)/views.log 2>&1; then \
	  rm -f $(VIEWS_SESSION); tail -20 $(VIEWS_WORK)/views.log; \
	  echo "views: the layout session failed, see $(VIEWS_WORK)/views.log"; exit 1; \
	fi; \
	grep '^views:' $(VIEWS_WORK)/views.log; \
	echo "views: layout session took $$(( $$(date +%s) - start )) s"

# Keep the obstructions of the signal layers only
$(VIEWS_DIR)/raisin_voq.lef: $(VIEWS_WORK)/abstract.lef scripts/views_lef.py
	python3 scripts/views_lef.py $< $@ --keep $(VIEWS_CLOSED_LAYERS)

# Copy the merged GDS of the flow
$(VIEWS_DIR)/raisin_voq.gds: $(VIEWS_WORK)/layout.stamp
	cp $(VIEWS_LAYOUT)/final.gds $@

# Copy the extracted parasitics once for each corner. The extraction rules of the kit have
# one corner, so the three files are the same.
$(VIEWS_DIR)/raisin_voq_%.spef: $(VIEWS_WORK)/layout.stamp
	@echo "views: parasitics for $*, from the one corner of the extraction rules"
	cp $(VIEWS_LAYOUT)/final.spef $@

# Drop the driving cells from the functional constraints, since the model would count the
# clock ports' driver into every arc
$(VIEWS_WORK)/func_model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@echo "views: $$(grep -c '^set_driving_cell' $<) driving cell lines dropped from $<"

# Write the timing model of one corner in a session of its own
$(VIEWS_DIR)/raisin_voq_%.lib: $(VIEWS_WORK)/layout.stamp $(VIEWS_WORK)/func_model.sdc flow/views_timing.tcl
	@echo "views: writing the $* timing model"
	@if ! VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_LAYOUT)/final.odb \
	  VIEWS_SPEF=$(VIEWS_LAYOUT)/final.spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_MODEL=$@.new \
	  $(call layout_script,$(VIEWS_THREADS),flow/views_timing.tcl) > $(VIEWS_WORK)/timing_$*.log 2>&1; then \
	  tail -20 $(VIEWS_WORK)/timing_$*.log; echo "views: the $* model failed, see $(VIEWS_WORK)/timing_$*.log"; exit 1; \
	fi
	@grep '^views:' $(VIEWS_WORK)/timing_$*.log
	@mv $@.new $@

# Read-back commands, each on view file $(1) in working folder $(2). The layout session
# reads view $(1) as kind $(3), with the settings $(4), and lists what it found in a table.
views_session = rm -f $(2)/$(3).txt; \
  VIEWS_READ=$(3) VIEWS_FILE=$(1) VIEWS_TABLE=$(2)/$(3).txt $(4) \
  $(call layout_script,$(VIEWS_THREADS),flow/views_read.tcl) > $(2)/$(3).log 2>&1 || \
  { tail -5 $(2)/$(3).log; echo "views: $(3): the layout tool could not read $(1)"; false; }

views_read_lef = $(call views_session,$(1),$(2),lef,) && \
  python3 scripts/views_check.py lef $(2)/lef.txt --rtl $(VIEWS_WORK)/rtl_ports.json --supplies $(VIEWS_SUPPLIES) \
    --supply-layers $(VIEWS_SUPPLY_LAYERS) --obstruction-layers $(VIEWS_CLOSED_LAYERS) --pin-map $(2)/pin_map.txt

views_read_liberty = $(call views_session,$(1),$(2),liberty,) && \
  python3 scripts/views_check.py liberty $(2)/liberty.txt --liberty $(1) --rtl $(VIEWS_WORK)/rtl_ports.json \
    --clocks $(VIEWS_CLOCKS)

views_read_netlist = python3 scripts/views_check.py netlist $(1) $(VIEWS_DIR)/raisin_voq_pg.v \
  --rtl $(VIEWS_WORK)/rtl_ports.json --top $(DESIGN_NAME) --supplies $(filter-out POWER GROUND,$(VIEWS_SUPPLIES))

# Link the netlist at corner $(3) with the constraints $(4), read the parasitics $(1) and time it
views_timing = $(call views_session,$(1),$(2),spef,VIEWS_LIBS="$(VIEWS_LIBS_$(3))" \
  VIEWS_NETLIST=$(VIEWS_DIR)/raisin_voq.v VIEWS_SDC=$(4))

views_read_spef = $(call views_timing,$(1),$(2),$(3),$(VIEWS_DIR)/raisin_voq_func.sdc) && \
  python3 scripts/views_check.py spef $(2)/spef.txt --rtl $(VIEWS_WORK)/rtl_ports.json --label "$(3) func"

views_read_sdc = $(call views_timing,$(VIEWS_DIR)/raisin_voq_SS.spef,$(2),SS,$(1)) && \
  python3 scripts/views_check.py sdc $(1) $(2)/spef.txt --rtl $(VIEWS_WORK)/rtl_ports.json --label "SS $(3)"

views_read_gds = $(PYTHON_EXE) scripts/views_gds.py $(1) --rtl $(VIEWS_WORK)/rtl_ports.json \
  --lef-table $(VIEWS_CHECKS)/lef/lef.txt --technology $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
  --supplies $(filter-out POWER GROUND,$(VIEWS_SUPPLIES))

# Run read-back $(1) into folder $(2) and keep its output
views_read = mkdir -p $(2) && start=$$(date +%s) && status=0 && \
  { ( $(1) ) > $(2).log 2>&1 || status=$$?; } && \
  { grep '^views:' $(2).log || true; } | sed 's/^/  /'; \
  echo "views: $(notdir $(2)) read back in $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0

VIEWS_READ_INPUTS := $(VIEWS_WORK)/rtl_ports.json flow/views_read.tcl scripts/views_check.py

$(VIEWS_CHECKS)/lef.pass: $(VIEWS_DIR)/raisin_voq.lef $(VIEWS_READ_INPUTS)
	@echo "views: reading back the LEF"
	@$(call views_read,$(call views_read_lef,$<,$(VIEWS_CHECKS)/lef),$(VIEWS_CHECKS)/lef)
	@touch $@

$(VIEWS_CHECKS)/liberty_%.pass: $(VIEWS_DIR)/raisin_voq_%.lib $(VIEWS_READ_INPUTS)
	@echo "views: reading back the $* Liberty"
	@$(call views_read,$(call views_read_liberty,$<,$(VIEWS_CHECKS)/liberty_$*),$(VIEWS_CHECKS)/liberty_$*)
	@touch $@

$(VIEWS_CHECKS)/netlist.pass: $(VIEWS_DIR)/raisin_voq.v $(VIEWS_DIR)/raisin_voq_pg.v $(VIEWS_READ_INPUTS)
	@echo "views: reading back the netlists"
	@$(call views_read,$(call views_read_netlist,$<,$(VIEWS_CHECKS)/netlist),$(VIEWS_CHECKS)/netlist)
	@touch $@

$(VIEWS_CHECKS)/spef_%.pass: $(VIEWS_DIR)/raisin_voq_%.spef $(VIEWS_DIR)/raisin_voq.v $(VIEWS_DIR)/raisin_voq_func.sdc \
  $(VIEWS_READ_INPUTS)
	@echo "views: reading back the $* parasitics on the netlist"
	@$(call views_read,$(call views_read_spef,$<,$(VIEWS_CHECKS)/spef_$*,$*),$(VIEWS_CHECKS)/spef_$*)
	@touch $@

$(VIEWS_CHECKS)/sdc_%.pass: $(VIEWS_DIR)/raisin_voq_%.sdc $(VIEWS_DIR)/raisin_voq.v $(VIEWS_DIR)/raisin_voq_SS.spef \
  $(VIEWS_READ_INPUTS)
	@echo "views: reading back the $* constraints"
	@$(call views_read,$(call views_read_sdc,$<,$(VIEWS_CHECKS)/sdc_$*,$*),$(VIEWS_CHECKS)/sdc_$*)
	@touch $@

$(VIEWS_CHECKS)/gds.pass: $(VIEWS_DIR)/raisin_voq.gds $(VIEWS_CHECKS)/lef.pass scripts/views_gds.py $(VIEWS_READ_INPUTS)
	@echo "views: reading back the GDS"
	@$(call views_read,$(call views_read_gds,$<,$(VIEWS_CHECKS)/gds),$(VIEWS_CHECKS)/gds)
	@touch $@

# Bad views: a view edited by a case's sed script, which its read-back must refuse for the
# reason that the case names. The second word of the case's name gives the view.
VIEWS_CASE_DIR := $(VIEWS_DIR)/cases
views_case_file_lef     := raisin_voq.lef
views_case_file_liberty := raisin_voq_SS.lib
views_case_file_netlist := raisin_voq.v
views_case_file_spef    := raisin_voq_SS.spef
views_case_file_sdc     := raisin_voq_func.sdc
views_case_file_gds     := raisin_voq.gds
views_case_arg_spef     := SS
views_case_arg_sdc      := func
views_case_kind = $(word 2,$(subst _, ,$(1)))

views-cases: $(addprefix case-,$(VIEWS_CASES))

$(addprefix case-,$(VIEWS_CASES)): case-%: tests/cases/%.sed views
	@kind=$(call views_case_kind,$*); work=$(VIEWS_CASE_DIR)/$*; \
	view=$(VIEWS_DIR)/$(views_case_file_$(call views_case_kind,$*)); \
	edited=$$work/$(views_case_file_$(call views_case_kind,$*)); \
	reason="$$(sed -n 's/^# Expect: //p' $<)"; \
	echo "case $*: expecting '$$reason' from the $$kind read-back"; \
	rm -rf $$work; mkdir -p $$work; \
	LC_ALL=C sed -f $< $$view > $$edited; \
	if cmp -s $$view $$edited; then echo "case $*: FAIL, the edit changed nothing"; exit 1; fi; \
	if ( $(call views_read,$(call views_read_$(call views_case_kind,$*),$$edited,$$work/$$kind,$(views_case_arg_$(call views_case_kind,$*))),$$work/$$kind) ) \
	  > $$work/case.log 2>&1; then \
	  sed 's/^/  /' $$work/case.log; echo "case $*: FAIL, the read-back passed a bad view"; exit 1; \
	fi; \
	sed 's/^/  /' $$work/case.log; \
	if [ -z "$$reason" ] || ! grep -qE -- "$$reason" $$work/$$kind.log; then \
	  echo "case $*: FAIL, the read-back failed for another reason"; exit 1; \
	fi; \
	echo "case $*: PASS, the read-back failed as expected"
