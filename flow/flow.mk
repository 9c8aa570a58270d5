# Layout flow of raisin_voq

export DESIGN_NAME := raisin_voq
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES := $(THREADS)
export RESULTS_DIR := $(BUILD)/flow
export REPORTS_DIR := $(BUILD)/flow/reports
export LOG_DIR := $(BUILD)/flow/logs

# Kit views: slow corner, LVT first, SLVT allowed, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIBS = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
export LIB_FILES := $(call VT_LIBS,LVT) $(call VT_LIBS,SLVT) $(LIB_DIR)/fakeram_256x128.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SDC_FILE := constraints/func.sdc
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cells barred everywhere: the kit's congestion list and flops without a scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# Floorplan
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export CORE_UTILIZATION := 63
export CORE_ASPECT_MAX := 1.3
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Placement
export PLACE_DENSITY := 0.60

# Scan
export SCAN_CHAINS := 16

# Picture
export PICTURE_WIDTH := 480

# Stages
.PHONY: synth floorplan pdn scan place picture picture-routed
synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
pdn: $(RESULTS_DIR)/pdn.odb
scan: $(RESULTS_DIR)/scan.odb
place: $(RESULTS_DIR)/place.odb

$(RESULTS_DIR)/synth.inputs: design.json $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) flow/flow.mk
$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.inputs
	$(call run_synth,$@)

$(RESULTS_DIR)/floorplan.inputs: flow/floorplan.tcl flow/common.tcl flow/flow.mk
$(RESULTS_DIR)/floorplan.odb: $(RESULTS_DIR)/synth.v.sum $(RESULTS_DIR)/floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(RESULTS_DIR)/pdn.inputs: flow/pdn.tcl flow/common.tcl flow/flow.mk
$(RESULTS_DIR)/pdn.odb: $(RESULTS_DIR)/floorplan.odb.sum $(RESULTS_DIR)/pdn.inputs
	$(call run_stage,flow/pdn.tcl,pdn)

$(RESULTS_DIR)/scan.inputs: flow/scan_swap.tcl flow/common.tcl flow/flow.mk
$(RESULTS_DIR)/scan.odb: $(RESULTS_DIR)/pdn.odb.sum $(RESULTS_DIR)/scan.inputs
	$(call run_stage,flow/scan_swap.tcl,scan)

$(RESULTS_DIR)/place.inputs: flow/place.tcl flow/common.tcl $(SDC_FILE) flow/flow.mk $(wildcard $(HOOK_DIR)/place.tcl)
$(RESULTS_DIR)/place.odb: $(RESULTS_DIR)/scan.odb.sum $(RESULTS_DIR)/place.inputs
	$(call run_stage,flow/place.tcl,place)

$(RESULTS_DIR)/place.def: $(RESULTS_DIR)/place.odb ;

# Draw the placed layout, in OpenROAD because the layout tool draws no pictures
picture: $(REPORTS_DIR)/placed.png

$(REPORTS_DIR)/placed.png: $(RESULTS_DIR)/place.def flow/picture.tcl
	rm -f $@
	PICTURE_STAGE=place PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1
	test -s $@

picture-routed: $(REPORTS_DIR)/routed.png

$(REPORTS_DIR)/routed.png: $(RESULTS_DIR)/final.def flow/picture.tcl
	rm -f $@
	PICTURE_STAGE=final PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/picture_routed.log 2>&1
	test -s $@

# Content stamps: a stage runs again only when the checkpoint before it, or the content of
# its scripts, constraints and settings, has changed. A new checkout of the same files
# redoes nothing.
.PHONY: FORCE
%.inputs: FORCE
	@mkdir -p $(@D); stamp=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$stamp; \
	if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi

$(RESULTS_DIR)/%.sum: $(RESULTS_DIR)/%
	@stamp=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$stamp; \
	if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi
