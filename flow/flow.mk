# Layout flow

PNR_DIR := $(BUILD)/pnr
PNR_SCRIPTS := flow/$(DESIGN)
PNR_SDC := constraints/flow.sdc
PNR_ENV := NETLIST=$(SYNTH_NETLIST) PNR_DIR=$(PNR_DIR) FLOW_SDC=$(PNR_SDC)

.PHONY: floorplan pdn place cts route eco layout early check-floorplan check-floorplan-bad

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/6_eco.odb
layout: $(PNR_DIR)/final.gds

# Content stamps of the flow's inputs
$(STAMPS)/pnr_netlist.sha: $(SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(SYNTH_NETLIST)
$(STAMPS)/pnr_common.sha: FORCE
	@scripts/stamp.sh $@ flow/lib.tcl $(PNR_SCRIPTS)/setup.tcl $(PNR_SDC) $(PNR_HOOKS)
$(STAMPS)/pnr_finish.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/finish.tcl flow/merge_gds.py flow/picture.tcl
$(STAMPS)/pnr_%.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/$*.tcl
# The clock stage sources the port registers' clock script, so a change to either reruns it
$(STAMPS)/pnr_clock.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/clock.tcl $(PNR_SCRIPTS)/port_clock.tcl

# Run one stage with its log
# Usage: $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "flow: $(1) -> $(PNR_DIR)/logs/$(2).log"
	@$(PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(PNR_DIR)/logs/$(2).log; echo "flow: $(1) failed"; exit 1; }
	@grep '^flow: ' $(PNR_DIR)/logs/$(2).log | tail -n 8
endef

# Stages
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(STAMPS)/pnr_netlist.sha $(STAMPS)/synth_rule_slots \
        $(RELEASE)/done $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_floorplan.sha $(STAMPS)/pnr_scan.sha
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def &: $(PNR_DIR)/1_floorplan.odb $(STAMPS)/pnr_pdn.sha
	$(call pnr_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def &: $(PNR_DIR)/2_pdn.odb $(STAMPS)/pnr_place.sha $(STAMPS)/pnr_scan.sha
	$(call pnr_stage,place,3_place)

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/3_place.odb $(STAMPS)/pnr_clock.sha
	$(call pnr_stage,clock,4_cts)

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/4_cts.odb $(STAMPS)/pnr_route.sha
	$(call pnr_stage,route,5_route)

$(PNR_DIR)/6_eco.odb $(PNR_DIR)/6_eco.def &: $(PNR_DIR)/5_route.odb $(STAMPS)/pnr_eco.sha
	$(call pnr_stage,eco,6_eco)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds &: $(PNR_DIR)/6_eco.odb \
        $(STAMPS)/pnr_finish.sha
	$(call pnr_stage,finish,final)

# Floorplan and scan targets of the placed design
check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_ENV) CHECK_DEF=$(PNR_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl

# Same check on a routing ceiling raised by hand, which must fail on exactly that item
FLOORPLAN_BAD_CASE := tests/cases/floorplan_signal_ceiling_m8.tcl
check-floorplan-bad: $(PNR_DIR)/3_place.def
	@mkdir -p $(PNR_DIR)/logs
	@$(PNR_ENV) CHECK_DEF=$(PNR_DIR)/3_place.def CHECK_SETTINGS=$(FLOORPLAN_BAD_CASE) $(PNR_RUN) \
	    scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep '^check_floorplan: ' $(PNR_DIR)/logs/check_floorplan_bad.log | grep -v ': pass: '; \
	    if [ $$status -ne 0 ] && grep -q '^check_floorplan: FAIL: signal layers M2-M8' $(PNR_DIR)/logs/check_floorplan_bad.log; then \
	        echo "check_floorplan: $(FLOORPLAN_BAD_CASE) fails as it must"; \
	    else \
	        echo "check_floorplan: $(FLOORPLAN_BAD_CASE) was not caught"; exit 1; \
	    fi

# Constraints and taps of the placed design
early: $(PNR_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/3_place.def

# Release 1.1: functional ECO on the routed 1.0 layout, into a build folder of its own
ECO_PNR_DIR := $(ECO_BUILD)/pnr
ECO_PNR_ENV := NETLIST=$(ECO_SYNTH_NETLIST) PNR_DIR=$(ECO_PNR_DIR) FLOW_SDC=$(PNR_SDC) ECO_START=$(PNR_DIR)/final.odb

.PHONY: eco-layout
eco-layout: $(ECO_PNR_DIR)/final.gds

$(STAMPS)/eco_netlist.sha: $(ECO_SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(ECO_SYNTH_NETLIST)
$(STAMPS)/eco_start.sha: $(PNR_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final.spef

# Run one ECO stage with its log
# Usage: $(call eco_stage,SCRIPT,LOG)
define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/logs
	@echo "flow: $(1) -> $(ECO_PNR_DIR)/logs/$(2).log"
	@$(ECO_PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(ECO_PNR_DIR)/logs/$(2).log; echo "flow: $(1) failed"; exit 1; }
	@grep '^flow: \|^eco: ' $(ECO_PNR_DIR)/logs/$(2).log | tail -n 12
endef

# List the new registers and the changed cones from the synthesis of the patched RTL
$(ECO_PNR_DIR)/eco_cones.tcl: $(STAMPS)/eco_netlist.sha $(STAMPS)/eco_start.sha eco/cones.txt scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(PNR_DIR)/final.v eco/cones.txt $@

$(ECO_PNR_DIR)/6_eco.odb $(ECO_PNR_DIR)/6_eco.def &: $(ECO_PNR_DIR)/eco_cones.tcl $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_eco_lib.sha \
        $(STAMPS)/pnr_eco_1.1.sha
	$(call eco_stage,eco_1.1,6_eco)

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.gds &: \
        $(ECO_PNR_DIR)/6_eco.odb $(STAMPS)/pnr_finish.sha
	$(call eco_stage,finish,final)

# Picture of the ECO region, with the new cells highlighted
ECO_NEW_CELLS := eco_cone_* eco_entry_* eco_readback_* eco_clock_* u_ahb_slave.cmd_payload1* u_ahb_slave.u_payload1_gate* \
    u_ahb_slave.cmd_req1* u_ahb_slave.write_pointer* u_ahb_slave.last_entry* u_ahb_slave.u_ack1_sync* \
    u_commit.u_request1_sync* u_commit.request1_differs_q* u_commit.cmd_ack1* u_commit.read_pointer* u_commit.read_done_muted*
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/pictures/eco_region.png
$(ECO_PNR_DIR)/pictures/eco_region.png: $(ECO_PNR_DIR)/final.def flow/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_CELLS="$(ECO_NEW_CELLS)" \
	    openroad -gui -exit -no_init flow/eco_picture.tcl > $(@D)/eco_region.log 2>&1 || { tail -n 5 $(@D)/eco_region.log; exit 1; }
	@grep '^picture: ' $(@D)/eco_region.log

# Release 1.2: full implementation of the 1.1 RTL, with the settings layer of 1.2 over those of 1.0
# R12_BUILD and R12_LAYER may name a trial folder and further layers.
R12_BUILD ?= $(BUILD)/r12
R12_PNR_DIR := $(R12_BUILD)/pnr
R12_STAMPS := $(R12_BUILD)/stamps
R12_LAYER ?= flow/hazel_cls/settings_1.2.tcl
# The 1.2 layout was judged at four threads, and a run repeats exactly only at the same count.
R12_THREADS := 4
R12_PNR_ENV := NETLIST=$(ECO_SYNTH_NETLIST) PNR_DIR=$(R12_PNR_DIR) FLOW_SDC=$(PNR_SDC) FLOW_LAYER="$(R12_LAYER)" \
    THREADS=$(R12_THREADS)

.PHONY: place-1.2 cts-1.2 route-1.2 layout-1.2
place-1.2: $(R12_PNR_DIR)/3_place.odb
cts-1.2: $(R12_PNR_DIR)/4_cts.odb
route-1.2: $(R12_PNR_DIR)/5_route.odb
layout-1.2: $(R12_PNR_DIR)/final.gds

# Stages of a full layout into a folder of its own, for the release whose make variables begin with $(1):
# $(1)_PNR_DIR, $(1)_STAMPS, $(1)_LAYER, $(1)_NETLIST, $(1)_PNR_ENV and $(1)_FLOORPLAN_INPUTS, and optionally
# $(1)_CLOCK_SCRIPTS, $(1)_ROUTE_SCRIPTS and $(1)_ECO_SCRIPTS, further inputs of the clock, routing and ECO stages
define full_layout
$$($(1)_STAMPS)/layer.sha: FORCE
	@scripts/stamp.sh $$@ $$($(1)_LAYER)
$$($(1)_STAMPS)/clock.sha: FORCE
	@scripts/stamp.sh $$@ flow/hazel_cls/restitch.tcl flow/hazel_cls/macro_clock.tcl $$($(1)_CLOCK_SCRIPTS)
$$($(1)_STAMPS)/route.sha: FORCE
	@scripts/stamp.sh $$@ $$($(1)_ROUTE_SCRIPTS)
$$($(1)_STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $$@ $$($(1)_ECO_SCRIPTS)
$$($(1)_STAMPS)/netlist.sha: $$($(1)_NETLIST) FORCE
	@scripts/stamp.sh $$@ $$($(1)_NETLIST)

$$($(1)_PNR_DIR)/1_floorplan.odb $$($(1)_PNR_DIR)/1_floorplan.def &: $$($(1)_STAMPS)/netlist.sha \
        $$($(1)_FLOORPLAN_INPUTS) $$(RELEASE)/done $$(STAMPS)/pnr_common.sha $$($(1)_STAMPS)/layer.sha \
        $$(STAMPS)/pnr_floorplan.sha $$(STAMPS)/pnr_scan.sha
	$$(call layout_stage,$(1),floorplan,1_floorplan)

$$($(1)_PNR_DIR)/2_pdn.odb $$($(1)_PNR_DIR)/2_pdn.def &: $$($(1)_PNR_DIR)/1_floorplan.odb $$(STAMPS)/pnr_pdn.sha
	$$(call layout_stage,$(1),pdn,2_pdn)

$$($(1)_PNR_DIR)/3_place.odb $$($(1)_PNR_DIR)/3_place.def &: $$($(1)_PNR_DIR)/2_pdn.odb $$(STAMPS)/pnr_place.sha \
        $$(STAMPS)/pnr_scan.sha
	$$(call layout_stage,$(1),place,3_place)

$$($(1)_PNR_DIR)/4_cts.odb $$($(1)_PNR_DIR)/4_cts.def &: $$($(1)_PNR_DIR)/3_place.odb $$(STAMPS)/pnr_clock.sha \
        $$($(1)_STAMPS)/clock.sha
	$$(call layout_stage,$(1),clock,4_cts)

$$($(1)_PNR_DIR)/5_route.odb $$($(1)_PNR_DIR)/5_route.def &: $$($(1)_PNR_DIR)/4_cts.odb $$(STAMPS)/pnr_route.sha \
        $$(if $$($(1)_ROUTE_SCRIPTS),$$($(1)_STAMPS)/route.sha)
	$$(call layout_stage,$(1),route,5_route)

$$($(1)_PNR_DIR)/5_recover.odb $$($(1)_PNR_DIR)/5_recover.def &: $$($(1)_PNR_DIR)/5_route.odb $$(STAMPS)/pnr_recover.sha
	$$(call layout_stage,$(1),recover,5_recover)

$$($(1)_PNR_DIR)/6_eco.odb $$($(1)_PNR_DIR)/6_eco.def &: $$($(1)_PNR_DIR)/5_recover.odb $$(STAMPS)/pnr_eco.sha \
        $$(if $$($(1)_ECO_SCRIPTS),$$($(1)_STAMPS)/eco.sha)
	$$(call layout_stage,$(1),eco,6_eco)

$$($(1)_PNR_DIR)/final.odb $$($(1)_PNR_DIR)/final.def $$($(1)_PNR_DIR)/final.v $$($(1)_PNR_DIR)/final.gds &: \
        $$($(1)_PNR_DIR)/6_eco.odb $$(STAMPS)/pnr_finish.sha
	$$(call layout_stage,$(1),finish,final)
endef

# Run one stage of a full layout with its log
# Usage: $(call layout_stage,PREFIX,SCRIPT,LOG)
define layout_stage
	@mkdir -p $($(1)_PNR_DIR)/logs
	@echo "flow: $(2) -> $($(1)_PNR_DIR)/logs/$(3).log"
	@$($(1)_PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(2).tcl > $($(1)_PNR_DIR)/logs/$(3).log 2>&1 || \
	    { tail -n 20 $($(1)_PNR_DIR)/logs/$(3).log; echo "flow: $(2) failed"; exit 1; }
	@grep '^flow: \|^restitch: \|^recover: ' $($(1)_PNR_DIR)/logs/$(3).log | tail -n 12
endef

R12_NETLIST := $(ECO_SYNTH_NETLIST)
R12_FLOORPLAN_INPUTS := $(STAMPS)/synth_rule_slots
$(eval $(call full_layout,R12))
