# Clock tree, routing and GDS of raisin_voq

# Stages after placement write here. Set ROUTE_DIR to work on a copy of the placement.
ROUTE_DIR ?= $(RESULTS_DIR)

# Fast-corner views for hold, from the slow list, and the constraints of scan shift
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
export SHIFT_SDC_FILE := constraints/shift.sdc

# Clock tree
export MIN_CLOCK_LAYER := M5
export CTS_GATE_CELL := ICGx5_ASAP7_75t_SL
export CTS_TRUNK_CELL := BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_CELL := BUFx8_ASAP7_75t_SL
export CTS_DELAY_CELL := BUFx4_ASAP7_75t_SL
export CTS_BUF_CELLS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_DELAY_STEP := 20
export CTS_LEAF_CELL := BUFx16f_ASAP7_75t_SL
# A second buffer on each SRAM clock, none in revision 1's layout
export CTS_SRAM_DELAY_CELL ?=
export CTS_MIDDLE_CELL := BUFx24_ASAP7_75t_SL
export CTS_LEAF_SIZE := 40
export CTS_LEAF_SPAN := 40
export CTS_MIDDLE_FANOUT := 12
export CTS_MIDDLE_SPAN := 60
export CTS_TAP_FANOUT := 8
export CTS_TAP_SPAN := 100
export CTS_HAUL_REPEAT := 120
export CLOCK_SLEW_LIMIT := 40
# The ECO stage's clock slew repair on the sign-off command's parasitics: the aim, the
# constraints' 60 ps less the tree's 5 ps design margin and 3 ps more, since the hold and
# setup repairs after it route new wires beside the tree (one haul's far end rose by 4.3 ps
# or more so); the share of the edge that makes a load's wire long enough for a repeater;
# the rounds of mending; and the extractor's threads
export CLOCK_SLEW_AIM := 52
export CLOCK_SLEW_WIRE := 5
export CLOCK_SLEW_ROUNDS := 3
export CLOCK_SLEW_THREADS := 4
# The balance after the clock slew repair: a middle buffer whose latest register the repair
# took past the tree's latest before it, less this margin in ps, gives back delay buffers,
# in at most this many passes. The margin covers the hold and setup repairs after it, which
# route new wires beside the tree.
export CLOCK_GIVE_MARGIN := 2
export CLOCK_GIVE_PASSES := 2
export HOLD_MARGIN := 10
export ECO_HOLD_MARGIN := 5
export ECO_PORT_HOLD_MARGIN := 3
# The constraints' hold uncertainty, which the ECO raises by the port margin at the flit inputs
export HOLD_UNCERTAINTY := 10
export ECO_SETUP_MARGIN := 5
# Percentile of the middle buffers' means that the ECO stage balances to, the slowest in
# revision 1's layout
export ECO_BALANCE_PERCENTILE ?=
export PORT_BUFFER_CELL := BUFx2_ASAP7_75t_L
# Distance in um beyond which a restored port buffer's loads get a second slew repair
export PORT_BUFFER_REACH := 100
export REPAIR_MAX_SLEW := 300

# Routing
export ROUTING_ADJUSTMENT := 0.25
export DETAILED_ROUTE_ITERATIONS := 64
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts route eco gds
cts: $(ROUTE_DIR)/cts.odb
route: $(ROUTE_DIR)/route.odb
eco: $(ROUTE_DIR)/final.odb
gds: $(ROUTE_DIR)/final.gds

$(ROUTE_DIR)/cts.odb: export RESULTS_DIR := $(ROUTE_DIR)
$(ROUTE_DIR)/cts.odb: export REPORTS_DIR := $(ROUTE_DIR)/reports
$(ROUTE_DIR)/cts.odb: export LOG_DIR := $(ROUTE_DIR)/logs
$(ROUTE_DIR)/cts.inputs: flow/cts.tcl flow/clocks.tcl flow/common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route.mk \
  $(wildcard $(HOOK_DIR)/route_cts.tcl)
$(ROUTE_DIR)/cts.odb: $(ROUTE_DIR)/place.odb.sum $(ROUTE_DIR)/cts.inputs
	$(call run_stage,flow/cts.tcl,cts)

$(ROUTE_DIR)/route.odb: export RESULTS_DIR := $(ROUTE_DIR)
$(ROUTE_DIR)/route.odb: export REPORTS_DIR := $(ROUTE_DIR)/reports
$(ROUTE_DIR)/route.odb: export LOG_DIR := $(ROUTE_DIR)/logs
$(ROUTE_DIR)/route.inputs: flow/route.tcl flow/clocks.tcl flow/common.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route.mk \
  $(wildcard $(HOOK_DIR)/route_route.tcl)
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/cts.odb.sum $(ROUTE_DIR)/route.inputs
	$(call run_stage,flow/route.tcl,route)

$(ROUTE_DIR)/route.def $(ROUTE_DIR)/route.spef: $(ROUTE_DIR)/route.odb ;

# Timing repair on the routed layout, with the changed nets routed again
$(ROUTE_DIR)/final.odb: export RESULTS_DIR := $(ROUTE_DIR)
$(ROUTE_DIR)/final.odb: export REPORTS_DIR := $(ROUTE_DIR)/reports
$(ROUTE_DIR)/final.odb: export LOG_DIR := $(ROUTE_DIR)/logs
$(ROUTE_DIR)/eco.inputs: flow/eco.tcl flow/electrical.sdc flow/clocks.tcl flow/common.tcl scripts/extract_rcx.tcl \
  $(SDC_FILE) $(SHIFT_SDC_FILE) flow/route.mk \
  $(wildcard $(HOOK_DIR)/route_eco.tcl)
$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/route.odb.sum $(ROUTE_DIR)/eco.inputs
	$(call run_stage,flow/eco.tcl,eco)

$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef: $(ROUTE_DIR)/final.odb ;

$(ROUTE_DIR)/gds.inputs: scripts/gds.py flow/route.mk
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.def.sum $(ROUTE_DIR)/gds.inputs
	@mkdir -p $(ROUTE_DIR)/logs
	klayout -zz -r scripts/gds.py -rd tech=$(KLAYOUT_TECH) -rd def=$(ROUTE_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd out=$(ROUTE_DIR)/final.new.gds 2>&1 | tee $(ROUTE_DIR)/logs/gds.log
	mv $(ROUTE_DIR)/final.new.gds $@

ifneq ($(ROUTE_DIR),$(RESULTS_DIR))
$(ROUTE_DIR)/%.sum: $(ROUTE_DIR)/%
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif
