# Release 1.1 testbench and runs

ECO_TB_DIR := $(ECO_BUILD)/tb
ECO_BENCH_FILES := $(ECO_TB_DIR)/cls_model_pkg.sv $(ECO_TB_DIR)/hazel_cls_tb.sv
ECO_RANDOM_SYNC := eco/tb/cls_sync_random.sv

# RTL and folder of the design's runs; the fault runs set both
ECO_SIM_RTL ?= $(ECO_RTL_DIR)
ECO_SIM_DIR ?= $(ECO_BUILD)/sim

# Runs named as for 1.0: "+test=resets +case=e1 +seed=3" becomes test-resets_case-e1_seed-3
ECO_RUNS := $(shell python3 -c 'import json; print(" ".join(a[1:].replace(" +", "_").replace("=", "-") for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
eco_plusargs = $$(echo '+$(1)' | sed 's/_/ +/g; s/-/=/g')

.PHONY: eco-tb eco-sim eco-sim-random eco-sim-r6-1.0 eco-sim-e1-1.0 eco-sim-e2-1.0 eco-sim-e1-1.1 eco-sim-e2-1.1 eco-sim-e6-1.0 eco-sim-e6-1.1 eco-faults

# Patch copies of the 1.0 bench and model
$(STAMPS)/eco_tb.sha: FORCE
	@scripts/stamp.sh $@ tb/hazel_cls_tb.sv model/cls_model_pkg.sv eco/tb.patch

eco-tb: $(ECO_TB_DIR)/done
$(ECO_TB_DIR)/done: $(STAMPS)/eco_tb.sha
	rm -rf $(ECO_TB_DIR)
	mkdir -p $(ECO_TB_DIR)
	cp tb/hazel_cls_tb.sv model/cls_model_pkg.sv $(ECO_TB_DIR)
	patch -d $(ECO_TB_DIR) -p2 --no-backup-if-mismatch --batch < eco/tb.patch
	touch $@

# List the bench, the RTL and the memory models
# The random lists take the random-latency synchronizer in place of cls_sync.
ECO_SIM_INPUTS := $(ECO_TB_DIR)/done $(RELEASE)/done $(SIM_DIR)/icg_lvt.v

$(ECO_SIM_DIR)/files.f: $(ECO_SIM_RTL)/done $(ECO_SIM_INPUTS)
	@mkdir -p $(@D)
	{ printf '%s\n' $(ECO_BENCH_FILES); ls $(ECO_SIM_RTL)/*.sv | sort; printf '%s\n' $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v; } > $@

$(ECO_BUILD)/sim_random/files.f: $(ECO_RTL_DIR)/done $(ECO_RANDOM_SYNC) $(ECO_SIM_INPUTS)
	@mkdir -p $(@D)
	{ printf '%s\n' $(ECO_BENCH_FILES); ls $(ECO_RTL_DIR)/*.sv | sort | grep -v '/cls_sync\.sv$$'; \
	  printf '%s\n' $(ECO_RANDOM_SYNC) $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v; } > $@

$(ECO_BUILD)/sim_1.0/files.f: $(RTL_FILES) $(ECO_SIM_INPUTS)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v > $@

$(ECO_BUILD)/sim_1.0/random.f: $(RTL_FILES) $(ECO_RANDOM_SYNC) $(ECO_SIM_INPUTS)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_BENCH_FILES) $(filter-out %/cls_sync.sv,$(RTL_FILES)) $(ECO_RANDOM_SYNC) $(MACRO_MODELS) \
	    $(SIM_DIR)/icg_lvt.v > $@

# Run each entry of eco/design.json on the 1.1 RTL
# A failed run keeps its log as NAME.log.failed, so that make runs it again.
eco-sim: $(addprefix $(ECO_SIM_DIR)/,$(addsuffix .log,$(ECO_RUNS)))
	@echo "eco-sim: $(words $(ECO_RUNS)) runs passed on $(ECO_SIM_RTL)"

$(ECO_SIM_DIR)/%.log: $(ECO_SIM_DIR)/files.f
	@rm -f $@.failed
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),$(call eco_plusargs,$*),,$@); eco/check_run.sh $@ $$? $*

# Resets, workload and bus runs with the random-latency synchronizers, at four phases of hclk, and the
# resets from a random start state
ECO_RANDOM_RUNS := resets-1 resets-2 resets-3 resets-4 workload-1 ahb-1 start-5 start-6
ECO_RANDOM_PHASES := 0.37 0.95 1.55 0.15 0.37 0.95
eco_kind = $(word 1,$(subst -, ,$(1)))
eco_seed = $(word 2,$(subst -, ,$(1)))

eco-sim-random: $(addprefix $(ECO_BUILD)/sim_random/,$(addsuffix .log,$(ECO_RANDOM_RUNS)))
	@echo "eco-sim-random: $(words $(ECO_RANDOM_RUNS)) runs passed with random-latency synchronizers"

$(ECO_BUILD)/sim_random/%.log: $(ECO_BUILD)/sim_random/files.f
	@rm -f $@.failed
	@$(call ECO_SIM_RUN,$<,$(call eco_seed,$*), \
	    +test=$(patsubst start,resets,$(call eco_kind,$*)) +seed=$(call eco_seed,$*) +e2_rounds=24 \
	    +hclk_phase_ns=$(word $(call eco_seed,$*),$(ECO_RANDOM_PHASES)), \
	    $(if $(filter start,$(call eco_kind,$*)),$(call ECO_SIM_RANDOM_START,$(call eco_seed,$*))),$@); \
	eco/check_run.sh $@ $$? $*

# E1 and E2 on the 1.0 RTL, each of which must fail with its message, and on the 1.1 RTL, which must pass.
# The 1.0 runs take the 1.0 minimum reset lengths. E2 shows only when a request's synchronizer resolves two
# cycles before that of the reset state, so it takes the random-latency synchronizers and many rounds.
ECO_E1_ARGS := +test=resets +case=e1 +seed=3
ECO_E2_ARGS := +test=resets +case=e2 +seed=4 +e2_rounds=100
ECO_OLD_RESETS := +core_min=16 +fabric_min=8
ECO_E1_MESSAGE := returned the words of the read held over it
ECO_E2_MESSAGE := a completed clear-error ran again

eco-sim-e1-1.0: $(ECO_BUILD)/sim_1.0/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),$(ECO_E1_ARGS) $(ECO_OLD_RESETS),,$(ECO_BUILD)/sim_1.0/e1.log); \
	eco/check_run.sh $(ECO_BUILD)/sim_1.0/e1.log $$? e1-1.0 '$(ECO_E1_MESSAGE)'

eco-sim-e2-1.0: $(ECO_BUILD)/sim_1.0/random.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),$(ECO_E2_ARGS) $(ECO_OLD_RESETS),,$(ECO_BUILD)/sim_1.0/e2.log); \
	eco/check_run.sh $(ECO_BUILD)/sim_1.0/e2.log $$? e2-1.0 '$(ECO_E2_MESSAGE)'

# R6 on the 1.0 RTL: the workload run of the 1.1 bench must miss the next idle slot there
ECO_R6_MESSAGE := writes in the next idle slot

eco-sim-r6-1.0: $(ECO_BUILD)/sim_1.0/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),+test=workload,,$(ECO_BUILD)/sim_1.0/workload.log); \
	eco/check_run.sh $(ECO_BUILD)/sim_1.0/workload.log $$? r6-1.0 '$(ECO_R6_MESSAGE)'

eco-sim-e1-1.1: $(ECO_SIM_DIR)/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),$(ECO_E1_ARGS),,$(ECO_SIM_DIR)/e1-1.1.log); \
	eco/check_run.sh $(ECO_SIM_DIR)/e1-1.1.log $$? e1-1.1

eco-sim-e2-1.1: $(ECO_BUILD)/sim_random/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),$(ECO_E2_ARGS),,$(ECO_BUILD)/sim_random/e2-1.1.log); \
	eco/check_run.sh $(ECO_BUILD)/sim_random/e2-1.1.log $$? e2-1.1

# E6 on the 1.0 and 1.1 RTL at 1.0 GHz: the error log takes a first-level error one cycle ahead of a second-level or
# leaf error of an older key read in the same cycle, so the ecc run of the 1.1 bench fails at this seed
ECO_E6_SEED := 23
ECO_E6_MESSAGE := read 048 gave 00000303, expected 00019005

eco-sim-e6-1.0: $(ECO_BUILD)/sim_1.0/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),+test=ecc +seed=$(ECO_E6_SEED),,$(ECO_BUILD)/sim_1.0/e6.log); \
	eco/check_run.sh $(ECO_BUILD)/sim_1.0/e6.log $$? e6-1.0 '$(ECO_E6_MESSAGE)'

eco-sim-e6-1.1: $(ECO_SIM_DIR)/files.f
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),+test=ecc +seed=$(ECO_E6_SEED),,$(ECO_SIM_DIR)/e6-1.1.log); \
	eco/check_run.sh $(ECO_SIM_DIR)/e6-1.1.log $$? e6-1.1 '$(ECO_E6_MESSAGE)'

# Faults planted after the release patch, each in a copy of its own
ECO_FAULT_DIR := $(ECO_BUILD)/faults
ECO_FAULT_NAMES := $(basename $(notdir $(wildcard tests/faults/eco/*.patch)))

$(ECO_FAULT_DIR)/%/rtl/done: tests/faults/eco/%.patch eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_FAULT_DIR)/$*
	mkdir -p $(ECO_FAULT_DIR)/$*
	cp -r rtl $(ECO_FAULT_DIR)/$*/rtl
	patch -d $(ECO_FAULT_DIR)/$* -p1 --no-backup-if-mismatch --batch --quiet < eco/rtl.patch
	patch -d $(ECO_FAULT_DIR)/$* -p3 --no-backup-if-mismatch --batch --quiet < tests/faults/eco/$*.patch
	touch $@

# Every fault must fail a run of eco/design.json with the message that its patch names
eco-faults: $(ECO_TB_DIR)/done
	@test -n "$(ECO_FAULT_NAMES)" || { echo "eco-faults: FAIL: no patch in tests/faults/eco"; exit 1; }
	@mkdir -p $(ECO_FAULT_DIR)
	@status=0; \
	for name in $(ECO_FAULT_NAMES); do \
	    message=$$(sed -n 's/^message: //p' tests/faults/eco/$$name.patch); \
	    folder=$(ECO_FAULT_DIR)/$$name; \
	    if [ -z "$$message" ]; then echo "eco-faults: FAIL $$name: its patch names no message"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory -k eco-sim ECO_SIM_RTL=$$folder/rtl ECO_SIM_DIR=$$folder/sim \
	            > $$folder.log 2>&1; then \
	        echo "eco-faults: FAIL $$name: every run passed"; status=1; continue; \
	    fi; \
	    runs=$$(grep -l -F -- "$$message" $$folder/sim/*.failed 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log\.failed$$//'); \
	    if [ -z "$$runs" ]; then \
	        echo "eco-faults: FAIL $$name: runs failed without the message: $$message"; status=1; continue; \
	    fi; \
	    echo "eco-faults: $$name caught by $$(echo $$runs | tr ' ' ','):"; \
	    grep -h -F -- "$$message" $$folder/sim/*.failed | head -n 2 | sed 's/^/  /'; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-faults: FAIL"; exit 1; fi; \
	echo "eco-faults: PASS: $(words $(ECO_FAULT_NAMES)) faults caught"
