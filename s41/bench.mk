# Derivative S4 1.1 bench in sign-off, its E6 seed and its E6 faults

S41_SEED_CONFIGS := s41/seed
S41_SEED_BUILD := $(S41_BUILD)/seed
S41_SIGNOFF_THREADS := 4
S41_REPORT_ITEMS := r14/seed/report_items.py
S41_BENCH_SECONDS := $(shell python3 -c 'import json; print(json.load(open("s41/design.json"))["bench"]["seconds"])' 2>/dev/null)

# Run of the design file that meets E6 in sign-off's simulator at 1.0 GHz and four rule slots, and the mismatch
# that it prints on S4 1.0's RTL
S41_E6_SEED := 12
S41_E6_RUN := run/test=ecc,seed=$(S41_E6_SEED)
S41_E6_MESSAGE := read 048 gave 00000403, expected 00016805
S41_E6_PATCHES := $(S41_FAULT_DIR)/e6_fix_removed.patch $(S41_FAULT_DIR)/e6_fix_removed_order.patch

.PHONY: s41-seed-s4 s41-seed-s4-bad s41-bench s41-e6-fault-patches s41-faults s41-fault-files

# Run one sign-off check of a trial configuration into a folder of its own
# s41_signoff: $(1) configuration, $(2) check, $(3) folder
s41_signoff = mkdir -p $(dir $(3)); \
    echo "$@: signoff run $(1) --only $(2), log in $(3).log"; \
    signoff run $(1) --only $(2) --out $(3) -j $(S41_SIGNOFF_THREADS) > $(3).log 2>&1; \
    grep -E '^(PASS|FAIL|N/A) +$(2) |^SIGNOFF ' $(3).log

# Compare a trial design file with s41/design.json, which it must equal but for S4 1.0's RTL folder
# s41_same_design: $(1) trial design file
s41_same_design = python3 -c 'import json, sys; \
    trial, design = (json.load(open(name)) for name in sys.argv[1:3]); \
    files = [name.replace("build/s41/rtl/", "build/s4/rtl/") for name in design.pop("files")]; \
    sys.exit(0 if trial.pop("files") == files and trial == design else \
        "s41 seed: " + sys.argv[1] + " differs from " + sys.argv[2] + " in more than the RTL folder")' \
    $(1) s41/design.json

# List the files that a fault patch edits, which s41/design.json must name
# s41_patch_files: $(1) patch
s41_patch_files = python3 -c 'import json, re, sys; \
    named = json.load(open("s41/design.json"))["files"]; \
    edited = sorted(set(re.findall(r"^(?:---|\+\+\+) [ab]/(\S+)", open(sys.argv[1]).read(), re.M))); \
    strays = [name for name in edited if name not in named]; \
    print("s41 fault files: " + sys.argv[1] + " edits " + (" ".join(edited) or "nothing")); \
    sys.exit("s41 fault files: " + sys.argv[1] + " edits " + " ".join(strays) + ", which s41/design.json does not name" \
        if strays else "s41 fault files: " + sys.argv[1] + " edits no file" if not edited else 0)' $(1)

# The seed trial on S4 1.0's RTL: the bench check must fail on the E6 run alone, with its mismatch
s41-seed-s4: $(S4_RTL_DIR)/done $(S4_TB_DIR)/done $(RELEASE)/done
	@$(call s41_same_design,$(S41_SEED_CONFIGS)/design_s4.json)
	@$(call s41_signoff,$(S41_SEED_CONFIGS)/hazel_cls_s4_1.1_seed.toml,bench,$(S41_SEED_BUILD)/s4); \
	python3 $(S41_REPORT_ITEMS) $(S41_SEED_BUILD)/s4/report.json bench --figure rtl_simulation_s \
	    --fails '$(S41_E6_RUN)' --says '$(S41_E6_MESSAGE)' || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS: S4 1.0's RTL fails $(S41_E6_RUN) alone, with erratum E6"

# The same verdict on the bench trial of S4 1.1's RTL, and the comparison on a trial design file with another
# ecc seed, each of which must fail
s41-seed-s4-bad:
	@test -s $(S41_SEED_BUILD)/s41/report.json || { echo "$@: FAIL: no bench trial of S4 1.1's RTL, run s41-bench first"; exit 1; }
	@if python3 $(S41_REPORT_ITEMS) $(S41_SEED_BUILD)/s41/report.json bench \
	        --fails '$(S41_E6_RUN)' --says '$(S41_E6_MESSAGE)' > $(S41_SEED_BUILD)/bad_report.log 2>&1; then \
	    echo "$@: FAIL: the seed verdict passed on S4 1.1's RTL"; exit 1; \
	fi; \
	grep '^report_items: bench: FAIL' $(S41_SEED_BUILD)/bad_report.log || { echo "$@: FAIL: no verdict"; exit 1; }
	@sed 's/"+test=ecc +seed=$(S41_E6_SEED)"/"+test=ecc +seed=1$(S41_E6_SEED)"/' $(S41_SEED_CONFIGS)/design_s4.json > $(S41_SEED_BUILD)/bad_design.json
	@if $(call s41_same_design,$(S41_SEED_BUILD)/bad_design.json) 2> $(S41_SEED_BUILD)/bad_design.log; then \
	    echo "$@: FAIL: a trial design file with another seed passed"; exit 1; \
	fi; \
	cat $(S41_SEED_BUILD)/bad_design.log; \
	echo "$@: PASS: both fail as they must"

# The bench of s41/design.json on S4 1.1's RTL, where every run must pass within the design file's bench time
s41-bench: $(S41_RTL_DIR)/done $(S4_TB_DIR)/done $(RELEASE)/done
	@$(call s41_signoff,$(S41_SEED_CONFIGS)/hazel_cls_s4_1.1_bench.toml,bench,$(S41_SEED_BUILD)/s41); \
	python3 $(S41_REPORT_ITEMS) $(S41_SEED_BUILD)/s41/report.json bench --figure rtl_simulation_s || \
	    { echo "$@: FAIL"; exit 1; }; \
	python3 -c 'import json, sys; \
	    seconds = json.load(open(sys.argv[1]))["checks"]["bench"]["figures"]["rtl_simulation_s"]["value"]; \
	    print(f"$@: {seconds:.1f} s of simulation against a budget of {sys.argv[2]} s"); \
	    sys.exit(seconds > float(sys.argv[2]))' $(S41_SEED_BUILD)/s41/report.json $(S41_BENCH_SECONDS) || \
	    { echo "$@: FAIL: over the bench time"; exit 1; }; \
	echo "$@: PASS: every run of s41/design.json on S4 1.1's RTL"

# Each E6 fault on the files that the S4 1.1 build writes, which it must still patch cleanly
$(S41_E6_PATCHES): $(S41_FAULT_DIR)/%.patch: tests/faults/s41/%.patch $(S41_RTL_DIR)/done
	@mkdir -p $(@D)
	@! grep '^\(---\|+++\) ' $< | grep -v ' [ab]/build/s41/rtl/' || { echo "s41 faults: $< edits a file outside build/s41/rtl"; exit 1; }
	@patch -d $(S41_BUILD) -p3 --dry-run --batch < $< > /dev/null || { echo "s41 faults: $< no longer applies to $(S41_RTL_DIR)"; exit 1; }
	cp $< $@

s41-e6-fault-patches: $(S41_E6_PATCHES)
	@message=$$(sed -n 's/^message: //p' $(S41_FAULT_DIR)/e6_fix_removed.patch); \
	test "$$message" = '$(S41_E6_MESSAGE)' || { echo "$@: FAIL: e6_fix_removed.patch says '$$message'"; exit 1; }
	@echo "$@: $(words $(S41_E6_PATCHES)) patches in $(S41_FAULT_DIR)"

# The two E6 faults, in a trial configuration with the bench trial's keys
s41-faults: s41-e6-fault-patches $(S41_RTL_DIR)/done $(S4_TB_DIR)/done $(RELEASE)/done $(SIM_DIR)/icg_lvt.v
	@mkdir -p $(S41_SEED_BUILD)
	@{ cat $(S41_SEED_CONFIGS)/hazel_cls_s4_1.1_bench.toml; echo; cat $(S41_SEED_CONFIGS)/faults_s4_1.1.toml.txt; } \
	    > $(S41_SEED_BUILD)/hazel_cls_s4_1.1_faults.toml
	@$(call s41_signoff,$(S41_SEED_BUILD)/hazel_cls_s4_1.1_faults.toml,faults,$(S41_SEED_BUILD)/faults); \
	python3 $(S41_REPORT_ITEMS) $(S41_SEED_BUILD)/faults/report.json faults || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS: both faults caught"

# Each E6 patch of the faults fragment edits only files that s41/design.json names, and the 1.4 patch, which
# edits release 1.3's RTL, must fail
s41-fault-files: s41-e6-fault-patches
	@patches=$$(sed -n 's/^patch = "\(.*\)"$$/\1/p' $(S41_SEED_CONFIGS)/faults_s4_1.1.toml.txt); \
	test -n "$$patches" || { echo "$@: FAIL: no patch in $(S41_SEED_CONFIGS)/faults_s4_1.1.toml.txt"; exit 1; }; \
	for patch in $$patches; do $(call s41_patch_files,$$patch) || { echo "$@: FAIL"; exit 1; }; done
	@mkdir -p $(S41_SEED_BUILD)
	@if $(call s41_patch_files,tests/faults/r14/e6_fix_removed.patch) > $(S41_SEED_BUILD)/bad_patch.log 2>&1; then \
	    cat $(S41_SEED_BUILD)/bad_patch.log; echo "$@: FAIL: the 1.4 patch passed"; exit 1; \
	fi; \
	cat $(S41_SEED_BUILD)/bad_patch.log; \
	echo "$@: PASS: every E6 patch edits a file of the design, and the 1.4 patch fails as it must"
