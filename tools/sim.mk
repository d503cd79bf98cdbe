# Testbench runs under the simulator Poppy

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.0

# Run names from the plusargs lists: "+test=resets +seed=1" becomes test-resets_seed-1
SIM_RUNS := $(shell sed -n 's/^+\(test=.*\)$$/\1/p' tb/bench_plusargs.txt | sed 's/ +/_/g; s/=/-/g')

.PHONY: sim sim-list

# Model the kit's LVT clock gate, which has no Verilog view in the kit, as a latch and an AND
$(SIM_DIR)/icg_lvt.v:
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latched;' '  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' 'endmodule' > $@

$(SIM_DIR)/files.f: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(SIM_DIR)/icg_lvt.v
	@mkdir -p $(@D)
	printf '%s\n' $(MODEL_FILES) $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v > $@

sim: $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(SIM_RUNS)))

sim-list:
	@printf '%s\n' $(SIM_RUNS)

# Run one entry and require BENCH PASS as its last line
$(SIM_DIR)/%.log: $(SIM_DIR)/files.f
	poppy sim -f $< --top hazel_cls_tb --seed $(SIM_SEED) $$(echo '+$*' | sed 's/_/ +/g; s/-/=/g') +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1 || (tail -20 $@; exit 1)
	@grep -v '^- ' $@ | tail -1 | grep -qx 'BENCH PASS' || (tail -20 $@; exit 1)

# Release 1.1 bench under the simulator Poppy
# ECO_SIM_RUN: $(1) file list, $(2) seed, $(3) plusargs, $(4) more options, $(5) log
ECO_SIM_RUN = $(SIM_RUN) sim -f $(1) --top hazel_cls_tb --seed $(2) $(3) +period_ns=$(SIM_PERIOD_NS) $(4) > $(5) 2>&1

# Registers and memories of the block start from random values drawn from the seed $(1)
ECO_SIM_RANDOM_START = --two-state=random:$(1) --two-state-module hazel_cls
