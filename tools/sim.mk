# Testbench runs in Poppy and Verilator

SIM_DIR     := $(BUILD)/tb
SIM_TESTS   := workload latency idle pause ordering enables matcher reset_core reset_cfg reset_both axi pause_edge
SIM_SEED    ?= 1
SIM_PERIOD  ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("constraints/grades.toml", "rb"))["grade"]["1100"]["core_clk_ps"] / 1000)')
SIM_FLAGS   ?=
TEST        ?= workload

SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_CELLS   := $(shell cat tb/models/cells.f)
SIM_BENCH   := $(shell cat tb/files.f)
SIM_VERILATOR := $(SIM_DIR)/verilator/raisin_voq_tb

.PHONY: sim sim-poppy sim-verilator

# File list: kit cell models, RTL in design.json order, bench
$(SIM_DIR)/files.f: design.json tb/files.f tb/models/cells.f
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $@

# One run in Poppy, four-state: make sim TEST=ordering
sim: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top raisin_voq_tb --seed $(SIM_SEED) $(SIM_FLAGS) \
	  +test=$(TEST) +period_ns=$(SIM_PERIOD) 2>&1 | tee $(SIM_DIR)/poppy_$(TEST).log
	tail -n 1 $(SIM_DIR)/poppy_$(TEST).log | grep -qx 'BENCH PASS'

sim-poppy-%: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top raisin_voq_tb --seed $(SIM_SEED) $(SIM_FLAGS) \
	  +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy_$*.log 2>&1 || true
	@grep -E '^(BENCH|FIGURE|ERROR)' $(SIM_DIR)/poppy_$*.log | sed 's/^/$*: /'
	@grep -v '^- ' $(SIM_DIR)/poppy_$*.log | tail -n 1 | grep -qx 'BENCH PASS'

sim-poppy: $(addprefix sim-poppy-,$(SIM_TESTS))

# Verilator build as sign-off uses it, two cores
$(SIM_VERILATOR): $(SIM_DIR)/files.f $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)
	verilator --binary --timing -Wno-fatal -j 2 --top-module raisin_voq_tb \
	  -Mdir $(SIM_DIR)/verilator -o raisin_voq_tb -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || { grep %Error $(SIM_DIR)/verilator_build.log; exit 1; }

sim-verilator-%: $(SIM_VERILATOR)
	$(SIM_VERILATOR) +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/verilator_$*.log 2>&1 || true
	@grep -E '^(BENCH|FIGURE|ERROR)' $(SIM_DIR)/verilator_$*.log | sed 's/^/$*: /'
	@grep -v '^- ' $(SIM_DIR)/verilator_$*.log | tail -n 1 | grep -qx 'BENCH PASS'

sim-verilator: $(addprefix sim-verilator-,$(SIM_TESTS))
