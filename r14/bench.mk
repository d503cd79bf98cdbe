# Release 1.4 bench in sign-off, its E6 seed and its E6 faults

R14_SEED_CONFIGS := r14/seed
R14_SEED_BUILD := $(BUILD)/r14/seed
R14_FAULTS_BUILD := $(BUILD)/r14/faults
R14_SIGNOFF_THREADS := 4

# Run of the design file that meets E6 in sign-off's simulator at 1.0 GHz, and the mismatch that it prints on
# release 1.1's RTL
R14_E6_SEED := 42
R14_E6_RUN := run/test=ecc,seed=$(R14_E6_SEED)
R14_E6_MESSAGE := read 048 gave 00000303, expected 00016805

.PHONY: r14-seed-1.1 r14-seed-1.1-bad r14-bench r14-faults

# Run one sign-off check of a trial configuration into a folder of its own
# r14_signoff: $(1) configuration, $(2) check, $(3) folder
r14_signoff = mkdir -p $(dir $(3)); \
    echo "$@: signoff run $(1) --only $(2), log in $(3).log"; \
    signoff run $(1) --only $(2) --out $(3) -j $(R14_SIGNOFF_THREADS) > $(3).log 2>&1; \
    grep -E '^(PASS|FAIL|N/A) +$(2) |^SIGNOFF ' $(3).log

# Compare a trial design file with r14/design.json, which it must equal but for 1.1's RTL folder
# r14_same_design: $(1) trial design file
r14_same_design = python3 -c 'import json, sys; \
    trial, design = (json.load(open(name)) for name in sys.argv[1:3]); \
    files = [name.replace("build/r13/rtl/", "build/eco/rtl/") for name in design.pop("files")]; \
    sys.exit(0 if trial.pop("files") == files and trial == design else \
        "r14 seed: " + sys.argv[1] + " differs from " + sys.argv[2] + " in more than the RTL folder")' \
    $(1) r14/design.json

# The seed trial on release 1.1's RTL: the bench check must fail on the E6 run alone, with its mismatch
r14-seed-1.1: $(ECO_RTL_DIR)/done $(ECO_TB_DIR)/done $(RELEASE)/done
	@$(call r14_same_design,$(R14_SEED_CONFIGS)/design_1.1.json)
	@$(call r14_signoff,$(R14_SEED_CONFIGS)/hazel_cls_1.4_seed.toml,bench,$(R14_SEED_BUILD)/1.1); \
	python3 $(R14_SEED_CONFIGS)/report_items.py $(R14_SEED_BUILD)/1.1/report.json bench --figure rtl_simulation_s \
	    --fails '$(R14_E6_RUN)' --says '$(R14_E6_MESSAGE)' || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS: release 1.1's RTL fails $(R14_E6_RUN) alone, with erratum E6"

# The same verdict on the bench trial of release 1.3's RTL, and the comparison on a trial design file with another
# ecc seed, each of which must fail
r14-seed-1.1-bad:
	@test -s $(R14_SEED_BUILD)/1.4/report.json || { echo "$@: FAIL: no bench trial of 1.3's RTL, run r14-bench first"; exit 1; }
	@if python3 $(R14_SEED_CONFIGS)/report_items.py $(R14_SEED_BUILD)/1.4/report.json bench \
	        --fails '$(R14_E6_RUN)' --says '$(R14_E6_MESSAGE)' > $(R14_SEED_BUILD)/bad_report.log 2>&1; then \
	    echo "$@: FAIL: the seed verdict passed on 1.3's RTL"; exit 1; \
	fi; \
	grep '^report_items: bench: FAIL' $(R14_SEED_BUILD)/bad_report.log || { echo "$@: FAIL: no verdict"; exit 1; }
	@sed 's/"+test=ecc +seed=$(R14_E6_SEED)"/"+test=ecc +seed=1$(R14_E6_SEED)"/' $(R14_SEED_CONFIGS)/design_1.1.json > $(R14_SEED_BUILD)/bad_design.json
	@if $(call r14_same_design,$(R14_SEED_BUILD)/bad_design.json) 2> $(R14_SEED_BUILD)/bad_design.log; then \
	    echo "$@: FAIL: a trial design file with another seed passed"; exit 1; \
	fi; \
	cat $(R14_SEED_BUILD)/bad_design.log; \
	echo "$@: PASS: both fail as they must"

# The bench of r14/design.json on release 1.3's RTL, where every run must pass
r14-bench: $(R13_RTL_DIR)/done $(ECO_TB_DIR)/done $(RELEASE)/done
	@$(call r14_signoff,$(R14_SEED_CONFIGS)/hazel_cls_1.4_bench.toml,bench,$(R14_SEED_BUILD)/1.4); \
	python3 $(R14_SEED_CONFIGS)/report_items.py $(R14_SEED_BUILD)/1.4/report.json bench --figure rtl_simulation_s || \
	    { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS: every run of r14/design.json on release 1.3's RTL"

# The two E6 faults of the 1.4 sign-off, in a trial configuration with the bench trial's keys
r14-faults: $(R13_RTL_DIR)/done $(ECO_TB_DIR)/done $(RELEASE)/done
	@mkdir -p $(R14_FAULTS_BUILD)
	@{ cat $(R14_SEED_CONFIGS)/hazel_cls_1.4_bench.toml; echo; cat $(R14_SEED_CONFIGS)/faults_1.4.toml.txt; } \
	    > $(R14_FAULTS_BUILD)/hazel_cls_1.4_faults.toml
	@$(call r14_signoff,$(R14_FAULTS_BUILD)/hazel_cls_1.4_faults.toml,faults,$(R14_FAULTS_BUILD)/trial); \
	python3 $(R14_SEED_CONFIGS)/report_items.py $(R14_FAULTS_BUILD)/trial/report.json faults || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS: both faults caught"
