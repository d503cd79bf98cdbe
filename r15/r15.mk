# Release 1.5: release 1.3 laid out again with a setup reserve, fewer SLVT cells and spare cells. Function, RTL,
# bench, design file, synthesis and mode constraints are 1.3's; the layout is built under $(R15_BUILD).

R15_BUILD := $(BUILD)/r15
R15_STAMPS := $(R15_BUILD)/stamps

# Layout constraints and the procedure that they call
$(R15_STAMPS)/constraints.sha: FORCE
	@scripts/stamp.sh $@ constraints/r15/flow.sdc flow/hazel_cls/corner_arrival.tcl

# Layout, with the settings layers of 1.2, 1.3 and 1.5 over those of 1.0
# R15_PNR_DIR and R15_LAYER may name a trial folder and further layers; each folder keeps its own stamps. 1.5 is
# judged at four threads, and a run repeats exactly only at the same count.
R15_SETTINGS := $(R13_SETTINGS) flow/hazel_cls/settings_1.5.tcl
R15_PNR_DIR ?= $(R15_BUILD)/pnr
R15_LAYER ?= $(R15_SETTINGS)
R15_THREADS := 4
R15L_PNR_DIR := $(R15_PNR_DIR)
R15L_STAMPS := $(R15_PNR_DIR)/stamps
R15L_LAYER := $(R15_LAYER)
R15L_NETLIST := $(R13_SYNTH_NETLIST)
R15L_FLOORPLAN_INPUTS := $(STAMPS)/synth_rule_slots $(R15_STAMPS)/constraints.sha
R15L_CLOCK_SCRIPTS := flow/hazel_cls/key_padding.tcl flow/hazel_cls/macro_clock_reserve.tcl
R15L_ROUTE_SCRIPTS := flow/hazel_cls/spares.tcl r14/spare_group.txt
R15L_PNR_ENV := NETLIST=$(R13_SYNTH_NETLIST) PNR_DIR=$(R15_PNR_DIR) FLOW_SDC=constraints/r15/flow.sdc \
    FLOW_LAYER="$(R15_LAYER)" THREADS=$(R15_THREADS)

.PHONY: floorplan-1.5 place-1.5 cts-1.5 route-1.5 layout-1.5
floorplan-1.5: $(R15_PNR_DIR)/1_floorplan.odb
place-1.5: $(R15_PNR_DIR)/3_place.odb
cts-1.5: $(R15_PNR_DIR)/4_cts.odb
route-1.5: $(R15_PNR_DIR)/5_route.odb
layout-1.5: $(R15_PNR_DIR)/final.gds
$(eval $(call full_layout,R15L))

# 1.5's layout constraints against 1.3's: only the statements of r15/sdc_changes.txt may differ
R15_CHECKS_DIR := $(R15_BUILD)/checks
R15_SDC_COMPARE := --settings flow/hazel_cls/setup.tcl $(R15_SETTINGS) --accept r15/sdc_changes.txt --differences 5

.PHONY: check-sdc-1.5 check-sdc-1.5-bad
check-sdc-1.5:
	python3 scripts/compare_sdc.py constraints/r13/flow.sdc constraints/r15/flow.sdc $(R15_SDC_COMPARE)

# The same comparison on a copy with the key budget's maximum cut to 600 ps, which must fail
check-sdc-1.5-bad:
	@mkdir -p $(R15_CHECKS_DIR)/sdc_bad
	@sed 's/\(at_corner_mean_arrival core_clk slow\] -max\) 650 \(\[get_ports {key_valid\)/\1 600 \2/' \
	    constraints/r15/flow.sdc > $(R15_CHECKS_DIR)/sdc_bad/flow.sdc
	@if cmp -s constraints/r15/flow.sdc $(R15_CHECKS_DIR)/sdc_bad/flow.sdc; then \
	    echo "check-sdc-1.5-bad: FAIL: the copy has the same key budget"; exit 1; fi
	@if python3 scripts/compare_sdc.py constraints/r13/flow.sdc $(R15_CHECKS_DIR)/sdc_bad/flow.sdc $(R15_SDC_COMPARE) \
	        > $(R15_CHECKS_DIR)/sdc_bad/check.log 2>&1; then \
	    echo "check-sdc-1.5-bad: FAIL: a changed key budget passed"; exit 1; \
	fi; \
	grep -q '^compare_sdc: FAIL: ' $(R15_CHECKS_DIR)/sdc_bad/check.log || { echo "check-sdc-1.5-bad: FAIL: no verdict"; exit 1; }; \
	grep -E -- '-max 600|^compare_sdc: (error|FAIL)' $(R15_CHECKS_DIR)/sdc_bad/check.log; \
	echo "check-sdc-1.5-bad: PASS: the changed key budget fails as it must"
