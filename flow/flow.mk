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
	@scripts/stamp.sh $@ flow/lib.tcl $(PNR_SCRIPTS)/setup.tcl $(PNR_SDC)
$(STAMPS)/pnr_finish.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/finish.tcl flow/merge_gds.py flow/picture.tcl
$(STAMPS)/pnr_%.sha: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/$*.tcl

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

$(ECO_PNR_DIR)/6_eco.odb $(ECO_PNR_DIR)/6_eco.def &: $(ECO_PNR_DIR)/eco_cones.tcl $(STAMPS)/pnr_common.sha \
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

$(R12_STAMPS)/layer.sha: FORCE
	@scripts/stamp.sh $@ $(R12_LAYER)
$(R12_STAMPS)/clock.sha: FORCE
	@scripts/stamp.sh $@ flow/hazel_cls/restitch.tcl flow/hazel_cls/macro_clock.tcl
$(R12_STAMPS)/netlist.sha: $(ECO_SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(ECO_SYNTH_NETLIST)

# Run one stage of release 1.2 with its log
# Usage: $(call r12_stage,SCRIPT,LOG)
define r12_stage
	@mkdir -p $(R12_PNR_DIR)/logs
	@echo "flow: $(1) -> $(R12_PNR_DIR)/logs/$(2).log"
	@$(R12_PNR_ENV) $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(R12_PNR_DIR)/logs/$(2).log 2>&1 || \
	    { tail -n 20 $(R12_PNR_DIR)/logs/$(2).log; echo "flow: $(1) failed"; exit 1; }
	@grep '^flow: \|^restitch: \|^recover: ' $(R12_PNR_DIR)/logs/$(2).log | tail -n 12
endef

$(R12_PNR_DIR)/1_floorplan.odb $(R12_PNR_DIR)/1_floorplan.def &: $(R12_STAMPS)/netlist.sha $(STAMPS)/synth_rule_slots \
        $(RELEASE)/done $(STAMPS)/pnr_common.sha $(R12_STAMPS)/layer.sha $(STAMPS)/pnr_floorplan.sha $(STAMPS)/pnr_scan.sha
	$(call r12_stage,floorplan,1_floorplan)

$(R12_PNR_DIR)/2_pdn.odb $(R12_PNR_DIR)/2_pdn.def &: $(R12_PNR_DIR)/1_floorplan.odb $(STAMPS)/pnr_pdn.sha
	$(call r12_stage,pdn,2_pdn)

$(R12_PNR_DIR)/3_place.odb $(R12_PNR_DIR)/3_place.def &: $(R12_PNR_DIR)/2_pdn.odb $(STAMPS)/pnr_place.sha $(STAMPS)/pnr_scan.sha
	$(call r12_stage,place,3_place)

$(R12_PNR_DIR)/4_cts.odb $(R12_PNR_DIR)/4_cts.def &: $(R12_PNR_DIR)/3_place.odb $(STAMPS)/pnr_clock.sha $(R12_STAMPS)/clock.sha
	$(call r12_stage,clock,4_cts)

$(R12_PNR_DIR)/5_route.odb $(R12_PNR_DIR)/5_route.def &: $(R12_PNR_DIR)/4_cts.odb $(STAMPS)/pnr_route.sha
	$(call r12_stage,route,5_route)

$(R12_PNR_DIR)/5_recover.odb $(R12_PNR_DIR)/5_recover.def &: $(R12_PNR_DIR)/5_route.odb $(STAMPS)/pnr_recover.sha
	$(call r12_stage,recover,5_recover)

$(R12_PNR_DIR)/6_eco.odb $(R12_PNR_DIR)/6_eco.def &: $(R12_PNR_DIR)/5_recover.odb $(STAMPS)/pnr_eco.sha
	$(call r12_stage,eco,6_eco)

$(R12_PNR_DIR)/final.odb $(R12_PNR_DIR)/final.def $(R12_PNR_DIR)/final.v $(R12_PNR_DIR)/final.gds &: \
        $(R12_PNR_DIR)/6_eco.odb $(STAMPS)/pnr_finish.sha
	$(call r12_stage,finish,final)
