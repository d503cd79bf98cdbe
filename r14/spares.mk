# Release 1.4 spare cells: the group mix, spares placed on a copy of a routed layout, and a metal-only trial
# that uses them. The trial is not a release.

SPARE_GROUP := r14/spare_group.txt
SPARES_BUILD := $(BUILD)/r14
SPARES_STAMPS := $(SPARES_BUILD)/spares_stamps
SPARES_THREADS := 4

# Write the group mix from the cells of the 1.1 ECO and the E6 fix
.PHONY: spare-mix
spare-mix: $(ECO_PNR_DIR)/eco_cones.tcl $(ECO_PNR_DIR)/final.v scripts/spare_mix.py
	python3 scripts/spare_mix.py $(ECO_PNR_DIR)/eco_cones.tcl $(ECO_PNR_DIR)/final.v $(SPARE_GROUP)

# Place the spares on a copy of a routed layout, release 1.2's unless SPARES_START names another
SPARES_START ?= $(R12_PNR_DIR)/final.odb
SPARES_DIR := $(SPARES_BUILD)/spares_try
SPARES_ENV := NETLIST=$(ECO_SYNTH_NETLIST) PNR_DIR=$(SPARES_DIR) FLOW_SDC=$(PNR_SDC) FLOW_LAYER="$(R12_LAYER)" \
    THREADS=$(SPARES_THREADS) SPARES_START=$(SPARES_DIR)/start.odb

.PHONY: spares-try spares-picture
spares-try: $(SPARES_DIR)/final.def

$(SPARES_STAMPS)/spares_start.sha: $(SPARES_START) FORCE
	@scripts/stamp.sh $@ $(SPARES_START)
$(SPARES_STAMPS)/spares.sha: FORCE
	@scripts/stamp.sh $@ $(SPARE_GROUP) flow/hazel_cls/spares.tcl

$(SPARES_DIR)/final.odb $(SPARES_DIR)/final.def $(SPARES_DIR)/final.v &: $(SPARES_STAMPS)/spares_start.sha \
        $(SPARES_STAMPS)/spares.sha $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_spares_try.sha
	@mkdir -p $(SPARES_DIR)/logs
	cp $(SPARES_START) $(SPARES_DIR)/start.odb
	@echo "spares: spares_try -> $(SPARES_DIR)/logs/spares_try.log"
	@$(SPARES_ENV) $(PNR_RUN) flow/hazel_cls/spares_try.tcl > $(SPARES_DIR)/logs/spares_try.log 2>&1 || \
	    { tail -n 20 $(SPARES_DIR)/logs/spares_try.log; echo "spares: spares_try failed"; exit 1; }
	@grep '^spares: \|^flow: ' $(SPARES_DIR)/logs/spares_try.log

spares-picture: $(SPARES_DIR)/pictures/spares_core.png
$(SPARES_DIR)/pictures/spares_core.png: $(SPARES_DIR)/final.def flow/spares_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PREFIX=$(@D)/spares PICTURE_CELLS="spare_*" \
	    openroad -gui -exit -no_init flow/spares_picture.tcl > $(@D)/spares.log 2>&1 || { tail -n 5 $(@D)/spares.log; exit 1; }
	@grep '^picture: ' $(@D)/spares.log

# Metal-only trial on release 1.4's routed layout, unless METAL_TRIAL_START names another with spares
# The frozen check compares the trial with the DEF of the layout that it started from, copied beside it.
METAL_TRIAL_START ?= $(R14_PNR_DIR)/final.odb
METAL_TRIAL_DIR := $(SPARES_BUILD)/metal_trial
METAL_TRIAL_ENV := NETLIST=$(ECO_SYNTH_NETLIST) PNR_DIR=$(METAL_TRIAL_DIR) FLOW_SDC=$(PNR_SDC) \
    FLOW_LAYER="$(R12_LAYER)" THREADS=$(SPARES_THREADS) METAL_TRIAL_START=$(METAL_TRIAL_DIR)/start.odb

.PHONY: metal-trial metal-trial-frozen metal-trial-frozen-bad
metal-trial: $(METAL_TRIAL_DIR)/final.gds

$(SPARES_STAMPS)/metal_trial_start.sha: $(METAL_TRIAL_START) FORCE
	@scripts/stamp.sh $@ $(METAL_TRIAL_START) $(basename $(METAL_TRIAL_START)).def

$(METAL_TRIAL_DIR)/final.odb $(METAL_TRIAL_DIR)/final.def $(METAL_TRIAL_DIR)/final.v $(METAL_TRIAL_DIR)/final.gds &: \
        $(SPARES_STAMPS)/metal_trial_start.sha $(STAMPS)/pnr_common.sha $(STAMPS)/pnr_metal_trial.sha flow/merge_gds.py
	@mkdir -p $(METAL_TRIAL_DIR)/logs
	cp $(METAL_TRIAL_START) $(METAL_TRIAL_DIR)/start.odb
	cp $(basename $(METAL_TRIAL_START)).def $(METAL_TRIAL_DIR)/start.def
	@echo "trial: metal_trial -> $(METAL_TRIAL_DIR)/logs/metal_trial.log"
	@$(METAL_TRIAL_ENV) $(PNR_RUN) flow/hazel_cls/metal_trial.tcl > $(METAL_TRIAL_DIR)/logs/metal_trial.log 2>&1 || \
	    { tail -n 20 $(METAL_TRIAL_DIR)/logs/metal_trial.log; echo "trial: metal_trial failed"; exit 1; }
	@grep '^trial: \|^flow: \|^merge: wrote' $(METAL_TRIAL_DIR)/logs/metal_trial.log

# Base layers, ports, pins, pin order and outline of the trial against its start
metal-trial-frozen: $(METAL_TRIAL_DIR)/final.gds
	signoff run r14/metal_trial.toml --only frozen --out $(METAL_TRIAL_DIR)/signoff -j $(SPARES_THREADS) \
	    -D layout=$(METAL_TRIAL_DIR)

# The same check on the trial with one spare moved by a site, which must fail on exactly that cell
METAL_TRIAL_BAD_DIR := $(SPARES_BUILD)/metal_trial_bad
METAL_TRIAL_BAD_CELL := spare_00_inv1
metal-trial-frozen-bad: $(METAL_TRIAL_DIR)/final.gds
	@rm -rf $(METAL_TRIAL_BAD_DIR) && mkdir -p $(METAL_TRIAL_BAD_DIR)
	cp $(METAL_TRIAL_DIR)/start.def $(METAL_TRIAL_DIR)/final.gds $(METAL_TRIAL_BAD_DIR)/
	awk -v cell='$(METAL_TRIAL_BAD_CELL)' '$$1 == "-" && $$2 == cell { \
	    for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } moved = 1 } { print } \
	    END { exit !moved }' $(METAL_TRIAL_DIR)/final.def > $(METAL_TRIAL_BAD_DIR)/final.def
	@signoff run r14/metal_trial.toml --only frozen --out $(METAL_TRIAL_BAD_DIR)/signoff -j $(SPARES_THREADS) \
	    -D layout=$(METAL_TRIAL_BAD_DIR) > $(METAL_TRIAL_BAD_DIR)/frozen.log 2>&1; \
	    status=$$?; grep 'frozen\|fail \|SIGNOFF' $(METAL_TRIAL_BAD_DIR)/frozen.log; \
	    if [ $$status -ne 0 ] && grep -q 'fail base_layers: .*$(METAL_TRIAL_BAD_CELL) ' $(METAL_TRIAL_BAD_DIR)/frozen.log; then \
	        echo "frozen: $(METAL_TRIAL_BAD_CELL) moved by a site fails as it must"; \
	    else \
	        echo "frozen: $(METAL_TRIAL_BAD_CELL) moved by a site was not caught"; exit 1; \
	    fi
