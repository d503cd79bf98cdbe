# Erratum E6 runs under the simulator Poppy

E6_DIR := $(BUILD)/e6
E6_BENCH := tests/e6/error_order_tb.sv
E6_TOP := error_order_tb
E6_CASES := 28
E6_FAULT := tests/faults/r13/e6_fix_removed.patch
E6_FAULT_RTL := $(E6_DIR)/fault/rtl
E6_MODELS := $(RELEASE)/done $(SIM_DIR)/icg_lvt.v

# Cases that an RTL without the fix fails: a first-level error read in the same cycle as an older key's
# second-level or leaf error. Under the 1.3 boundaries such an RTL also misses the clear-error and read cases that
# the fix moved by one key.
E6_MISSES := same_leaf_l1 same_l2_l1 same_triple
E6_FAULT_MISSES := $(E6_MISSES) clear_l1_k2 read_l1_k3

# Bench seed at which the 1.3 bench's ecc run meets E6 under this simulator at 0.909 ns
E6_ECC_SEED := 23

.PHONY: e6-test-1.3 e6-test-1.1 e6-test-fault e6-fault-ecc

# The 1.3 RTL with the fix taken out again
$(E6_FAULT_RTL)/done: $(E6_FAULT) $(R13_RTL_DIR)/done
	rm -rf $(E6_DIR)/fault
	mkdir -p $(E6_DIR)/fault
	cp -r $(R13_RTL_DIR) $(E6_FAULT_RTL)
	rm -f $@
	patch -d $(E6_DIR)/fault -p3 --no-backup-if-mismatch --batch < $(E6_FAULT)
	touch $@

# List a bench, one RTL folder and the memory models
# e6_list: $(1) bench files, $(2) RTL folder
e6_list = @mkdir -p $(@D); { printf '%s\n' $(1); ls $(2)/*.sv | sort; printf '%s\n' $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v; } > $@

$(E6_DIR)/1.3/test.f: $(E6_BENCH) $(R13_RTL_DIR)/done $(E6_MODELS)
	$(call e6_list,$(E6_BENCH),$(R13_RTL_DIR))
$(E6_DIR)/1.1/test.f: $(E6_BENCH) $(ECO_RTL_DIR)/done $(E6_MODELS)
	$(call e6_list,$(E6_BENCH),$(ECO_RTL_DIR))
$(E6_DIR)/fault/test.f: $(E6_BENCH) $(E6_FAULT_RTL)/done $(E6_MODELS)
	$(call e6_list,$(E6_BENCH),$(E6_FAULT_RTL))
$(E6_DIR)/1.3/ecc.f: $(R13_BUILD)/tb/done $(R13_RTL_DIR)/done $(E6_MODELS)
	$(call e6_list,$(R13_BENCH_FILES),$(R13_RTL_DIR))
$(E6_DIR)/fault/ecc.f: $(R13_BUILD)/tb/done $(E6_FAULT_RTL)/done $(E6_MODELS)
	$(call e6_list,$(R13_BENCH_FILES),$(E6_FAULT_RTL))

# Run the test on one list
# e6_run: $(1) folder, $(2) release whose boundaries apply, $(3) core period
e6_run = echo "$@: running $(E6_TOP) on $$(sed -n 2p $(E6_DIR)/$(1)/test.f | xargs dirname) with the $(2) boundaries at $(3) ns"; \
    $(SIM_RUN) sim -f $(E6_DIR)/$(1)/test.f --top $(E6_TOP) --seed 1 +release=$(2) +period_ns=$(3) > $(E6_DIR)/$(1)/test.log 2>&1

# Require a run that printed every case, failed exactly the cases given, and ended on the matching verdict
# e6_verdict: $(1) log, $(2) exit status, $(3) cases that must fail
e6_verdict = status=$(2); log=$(1); \
    grep '^case \|^summary\|^SETUP\|^watchdog' $$log; \
    grep -q '^summary: $(E6_CASES) cases, ' $$log || { echo "$@: FAIL: no summary of $(E6_CASES) cases in $$log"; exit 1; }; \
    test $$(grep -c '^case .* | \(PASS\|FAIL\)$$' $$log) -eq $(E6_CASES) || { echo "$@: FAIL: not every case printed a verdict"; exit 1; }; \
    ! grep -q '^\(SETUP\|watchdog\)' $$log || { echo "$@: FAIL: the test did not run as planned"; exit 1; }; \
    failed=$$(sed -n 's/^case \([a-z0-9_]*\) .* | FAIL$$/\1/p' $$log | sort | tr '\n' ' ' | sed 's/ $$//'); \
    expected="$(sort $(3))"; last=$$(tail -n 1 $$log); \
    if [ "$$failed" != "$$expected" ]; then \
        echo "$@: FAIL: failed cases '$$failed', expected '$$expected'"; exit 1; \
    elif [ -z "$$expected" ] && { [ $$status -ne 0 ] || [ "$$last" != "TEST PASS" ]; }; then \
        echo "$@: FAIL: exit $$status, last line '$$last'"; exit 1; \
    elif [ -n "$$expected" ] && { [ $$status -eq 0 ] || [ "$$last" != "TEST FAIL" ]; }; then \
        echo "$@: FAIL: the test failed its cases but ended with exit $$status and '$$last'"; exit 1; \
    fi

# Every case on the 1.3 RTL at 0.909 ns
e6-test-1.3: $(E6_DIR)/1.3/test.f
	@$(call e6_run,1.3,1.3,$(R13_PERIOD_NS)); $(call e6_verdict,$(E6_DIR)/1.3/test.log,$$?,); \
	echo "e6-test-1.3: PASS: $(E6_CASES) cases"

# The 1.1 RTL, which must fail the listed same-cycle cases and pass every other
e6-test-1.1: $(E6_DIR)/1.1/test.f
	@$(call e6_run,1.1,1.1,$(SIM_PERIOD_NS)); $(call e6_verdict,$(E6_DIR)/1.1/test.log,$$?,$(E6_MISSES)); \
	echo "e6-test-1.1: PASS: the 1.1 RTL fails exactly $(E6_MISSES)"

# The fault on the 1.3 RTL, judged by the 1.3 boundaries
e6-test-fault: $(E6_DIR)/fault/test.f
	@$(call e6_run,fault,1.3,$(R13_PERIOD_NS)); $(call e6_verdict,$(E6_DIR)/fault/test.log,$$?,$(E6_FAULT_MISSES)); \
	echo "e6-test-fault: PASS: the fault fails exactly $(E6_FAULT_MISSES)"

# The 1.3 bench's ecc run at the seed above: it must pass on the 1.3 RTL and fail on the fault with the patch's message
e6-fault-ecc: SIM_PERIOD_NS = $(R13_PERIOD_NS)
e6-fault-ecc: $(E6_DIR)/1.3/ecc.f $(E6_DIR)/fault/ecc.f
	@message=$$(sed -n 's/^message: //p' $(E6_FAULT)); \
	test -n "$$message" || { echo "e6-fault-ecc: FAIL: $(E6_FAULT) names no message"; exit 1; }; \
	echo "e6-fault-ecc: ecc run at bench seed $(E6_ECC_SEED), $(SIM_PERIOD_NS) ns, on $(R13_RTL_DIR) and on $(E6_FAULT_RTL)"; \
	$(call ECO_SIM_RUN,$(E6_DIR)/1.3/ecc.f,$(SIM_SEED),+test=ecc +seed=$(E6_ECC_SEED),,$(E6_DIR)/1.3/ecc.log); \
	eco/check_run.sh $(E6_DIR)/1.3/ecc.log $$? ecc-1.3 || exit 1; \
	$(call ECO_SIM_RUN,$(E6_DIR)/fault/ecc.f,$(SIM_SEED),+test=ecc +seed=$(E6_ECC_SEED),,$(E6_DIR)/fault/ecc.log); \
	eco/check_run.sh $(E6_DIR)/fault/ecc.log $$? ecc-fault "$$message" || exit 1; \
	grep -q -F 'core period $(SIM_PERIOD_NS) ns' $(E6_DIR)/fault/ecc.log || { echo "e6-fault-ecc: FAIL: no run at $(SIM_PERIOD_NS) ns"; exit 1; }; \
	echo "e6-fault-ecc: PASS: the fault fails the ecc run with: $$message"

# Release 1.4: the RTL that r14/design.json names, and the ECO's routed netlist, at 1.0 GHz under the 1.3 boundaries
# E6_NETLIST may name another routed netlist. The netlist is checked in the recipe and is no prerequisite, so that
# make never starts a layout for it.
E6_R14_DIR := $(BUILD)/r14/e6
E6_R14_PERIOD_NS := 1.0
E6_R14_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("r14/design.json"))["files"]))' 2>/dev/null)
E6_R14_FAULT := tests/faults/r14/e6_fix_removed_order.patch
E6_R14_FAULT_DIR := $(BUILD)/r14/faults/e6_fix_removed_order
E6_NETLIST ?= $(BUILD)/r14/pnr/final.v
E6_BAD_NETLIST := $(R12_PNR_DIR)/final.v
E6_NETLIST_OPTIONS = -f $(NETLIST_CELLS)/cells.f -nospecify

.PHONY: e6-test-1.4 e6-test-1.4-rtl e6-test-1.4-netlist e6-test-1.4-netlist-bad e6-test-1.4-fault

# Run the test on the list in a folder
# e6_sim: $(1) folder, $(2) release whose boundaries apply, $(3) core period, $(4) design under test, $(5) more options
e6_sim = echo "$@: running $(E6_TOP) on $(4) with the $(2) boundaries at $(3) ns"; \
    $(SIM_RUN) sim -f $(1)/test.f $(5) --top $(E6_TOP) --seed 1 +release=$(2) +period_ns=$(3) > $(1)/test.log 2>&1; \
    status=$$?; grep -h 'error order test failed' $(1)/test.log; true

# List the bench, a routed netlist and the memory models
# e6_netlist_list: $(1) folder, $(2) netlist
e6_netlist_list = test -s $(2) || { echo "$@: FAIL: no netlist $(2)"; exit 1; }; \
    mkdir -p $(1); printf '%s\n' $(E6_BENCH) $(2) $(MACRO_MODELS) > $(1)/test.f

$(E6_R14_DIR)/rtl/test.f: $(E6_BENCH) r14/design.json $(R13_RTL_DIR)/done $(E6_MODELS)
	@test -n "$(E6_R14_RTL_FILES)" || { echo "e6: no files in r14/design.json"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(E6_BENCH) $(E6_R14_RTL_FILES) $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v > $@

# The 1.4 RTL with the fix taken out again
$(E6_R14_FAULT_DIR)/rtl/done: $(E6_R14_FAULT) $(R13_RTL_DIR)/done
	rm -rf $(E6_R14_FAULT_DIR)
	mkdir -p $(E6_R14_FAULT_DIR)
	cp -r $(R13_RTL_DIR) $(E6_R14_FAULT_DIR)/rtl
	rm -f $@
	patch -d $(E6_R14_FAULT_DIR) -p3 --no-backup-if-mismatch --batch < $(E6_R14_FAULT)
	touch $@

$(E6_R14_DIR)/fault/test.f: $(E6_BENCH) $(E6_R14_FAULT_DIR)/rtl/done $(E6_MODELS)
	$(call e6_list,$(E6_BENCH),$(E6_R14_FAULT_DIR)/rtl)

# Every case on the RTL of the design file
e6-test-1.4-rtl: $(E6_R14_DIR)/rtl/test.f
	@$(call e6_sim,$(E6_R14_DIR)/rtl,1.3,$(E6_R14_PERIOD_NS),$(patsubst %/,%,$(dir $(firstword $(E6_R14_RTL_FILES))))); \
	$(call e6_verdict,$(E6_R14_DIR)/rtl/test.log,$$status,); \
	echo "$@: PASS: $(E6_CASES) cases at $(E6_R14_PERIOD_NS) ns"

# Every case on the routed netlist, from unknown registers and memories
e6-test-1.4-netlist: $(NETLIST_CELLS)/done $(RELEASE)/done
	@$(call e6_netlist_list,$(E6_R14_DIR)/netlist,$(E6_NETLIST)); \
	$(call e6_sim,$(E6_R14_DIR)/netlist,1.3,$(E6_R14_PERIOD_NS),$(E6_NETLIST),$(E6_NETLIST_OPTIONS)); \
	$(call e6_verdict,$(E6_R14_DIR)/netlist/test.log,$$status,); \
	echo "$@: PASS: $(E6_CASES) cases on $(E6_NETLIST) at $(E6_R14_PERIOD_NS) ns"

e6-test-1.4: e6-test-1.4-rtl e6-test-1.4-netlist

# Release 1.2's routed netlist, which has no fix, must fail exactly the same-cycle cases under the 1.1 boundaries
e6-test-1.4-netlist-bad: $(NETLIST_CELLS)/done $(RELEASE)/done
	@$(call e6_netlist_list,$(E6_R14_DIR)/netlist_bad,$(E6_BAD_NETLIST)); \
	$(call e6_sim,$(E6_R14_DIR)/netlist_bad,1.1,$(E6_R14_PERIOD_NS),$(E6_BAD_NETLIST),$(E6_NETLIST_OPTIONS)); \
	$(call e6_verdict,$(E6_R14_DIR)/netlist_bad/test.log,$$status,$(E6_MISSES)); \
	echo "$@: PASS: $(E6_BAD_NETLIST) fails exactly $(E6_MISSES)"

# The fault at 1.0 GHz, judged by the 1.3 boundaries
e6-test-1.4-fault: $(E6_R14_DIR)/fault/test.f
	@$(call e6_sim,$(E6_R14_DIR)/fault,1.3,$(E6_R14_PERIOD_NS),$(E6_R14_FAULT_DIR)/rtl); \
	$(call e6_verdict,$(E6_R14_DIR)/fault/test.log,$$status,$(E6_FAULT_MISSES)); \
	echo "$@: PASS: the fault fails exactly $(E6_FAULT_MISSES)"

# Derivative S4 1.1: the RTL that s41/design.json names, and the ECO's routed netlist, at 1.0 GHz under the 1.3
# boundaries, at the top's default of four rule slots
# The RTL test has no prerequisite, because sign-off's fault check patches its copy of build/s41/rtl and runs the
# test there, and a rebuild would undo the patch. E6_S41_NETLIST may name another routed netlist.
E6_S41_DIR := $(BUILD)/s41/e6
E6_S41_RTL_DIR := $(BUILD)/s41/rtl
E6_S41_PERIOD_NS := 1.0
E6_S41_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("s41/design.json"))["files"]))' 2>/dev/null)
E6_S41_RTL_LIST := $(E6_BENCH) $(E6_S41_RTL_FILES) $(MACRO_MODELS) $(SIM_DIR)/icg_lvt.v
E6_S41_FAULT := tests/faults/s41/e6_fix_removed_order.patch
E6_S41_NETLIST ?= $(BUILD)/s41/pnr/final.v
E6_S41_BAD_NETLIST := $(BUILD)/s4/pnr/final.v

.PHONY: e6-test-s4-1.1 e6-test-s4-1.1-rtl e6-test-s4-1.1-netlist e6-test-s4-1.1-netlist-bad e6-test-s4-1.1-fault

# Build the RTL and the models, then test the RTL and the routed netlist
e6-test-s4-1.1: s41-rtl release $(SIM_DIR)/icg_lvt.v $(NETLIST_CELLS)/done
	@$(MAKE) --no-print-directory e6-test-s4-1.1-rtl
	@$(MAKE) --no-print-directory e6-test-s4-1.1-netlist

# Every case on the RTL of the design file, as it stands
e6-test-s4-1.1-rtl:
	@test -n "$(E6_S41_RTL_FILES)" || { echo "$@: FAIL: no files in s41/design.json"; exit 1; }
	@for file in $(E6_S41_RTL_LIST); do test -s $$file || { echo "$@: FAIL: missing $$file"; exit 1; }; done
	@mkdir -p $(E6_S41_DIR)/rtl
	@printf '%s\n' $(E6_S41_RTL_LIST) > $(E6_S41_DIR)/rtl/test.f
	@$(call e6_sim,$(E6_S41_DIR)/rtl,1.3,$(E6_S41_PERIOD_NS),$(patsubst %/,%,$(dir $(firstword $(E6_S41_RTL_FILES))))); \
	$(call e6_verdict,$(E6_S41_DIR)/rtl/test.log,$$status,); \
	echo "$@: PASS: $(E6_CASES) cases at $(E6_S41_PERIOD_NS) ns"

# Every case on the routed netlist, from unknown registers and memories
e6-test-s4-1.1-netlist: $(NETLIST_CELLS)/done $(RELEASE)/done
	@$(call e6_netlist_list,$(E6_S41_DIR)/netlist,$(E6_S41_NETLIST)); \
	$(call e6_sim,$(E6_S41_DIR)/netlist,1.3,$(E6_S41_PERIOD_NS),$(E6_S41_NETLIST),$(E6_NETLIST_OPTIONS)); \
	$(call e6_verdict,$(E6_S41_DIR)/netlist/test.log,$$status,); \
	echo "$@: PASS: $(E6_CASES) cases on $(E6_S41_NETLIST) at $(E6_S41_PERIOD_NS) ns"

# S4 1.0's routed netlist, which has no fix, must fail exactly the same-cycle cases under the 1.1 boundaries
e6-test-s4-1.1-netlist-bad: $(NETLIST_CELLS)/done $(RELEASE)/done
	@$(call e6_netlist_list,$(E6_S41_DIR)/netlist_bad,$(E6_S41_BAD_NETLIST)); \
	$(call e6_sim,$(E6_S41_DIR)/netlist_bad,1.1,$(E6_S41_PERIOD_NS),$(E6_S41_BAD_NETLIST),$(E6_NETLIST_OPTIONS)); \
	$(call e6_verdict,$(E6_S41_DIR)/netlist_bad/test.log,$$status,$(E6_MISSES)); \
	echo "$@: PASS: $(E6_S41_BAD_NETLIST) fails exactly $(E6_MISSES)"

# S4 1.1's RTL with the fix taken out again
$(E6_S41_DIR)/fault/rtl/done: $(E6_S41_FAULT) $(E6_S41_RTL_DIR)/done
	rm -rf $(E6_S41_DIR)/fault
	mkdir -p $(E6_S41_DIR)/fault
	cp -r $(E6_S41_RTL_DIR) $(E6_S41_DIR)/fault/rtl
	rm -f $@
	patch -d $(E6_S41_DIR)/fault -p3 --no-backup-if-mismatch --batch < $(E6_S41_FAULT)
	touch $@

$(E6_S41_DIR)/fault/test.f: $(E6_BENCH) $(E6_S41_DIR)/fault/rtl/done $(E6_MODELS)
	$(call e6_list,$(E6_BENCH),$(E6_S41_DIR)/fault/rtl)

# The fault at 1.0 GHz, judged by the 1.3 boundaries
e6-test-s4-1.1-fault: $(E6_S41_DIR)/fault/test.f
	@$(call e6_sim,$(E6_S41_DIR)/fault,1.3,$(E6_S41_PERIOD_NS),$(E6_S41_DIR)/fault/rtl); \
	$(call e6_verdict,$(E6_S41_DIR)/fault/test.log,$$status,$(E6_FAULT_MISSES)); \
	echo "$@: PASS: the fault fails exactly $(E6_FAULT_MISSES)"
