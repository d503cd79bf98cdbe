# Tools and synthesis

SYNTH_RUN := gatesyn
PNR_RUN := laypnr -no_init -exit
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
SIM_RUN := poppy
EQUIV_RUN := eqcheck

SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(STAMPS)/rtl.sha $(STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl

.PHONY: synth synth-counts equiv

# Record the parameter so that a new value redoes synthesis
$(STAMPS)/synth_rule_slots: FORCE
	@mkdir -p $(@D)
	@echo $(RULE_SLOTS) | cmp -s - $@ || echo $(RULE_SLOTS) > $@

# Synthesize the block
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(STAMPS)/synth_rule_slots
	$(SYNTH_RUN) tools/synth.tcl $(SYNTH_DIR) $(RULE_SLOTS) $(SYNTH_THREADS) $(RTL_FILES)

# Synthesize the patched RTL of release 1.1
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_RTL_DIR)/done $(STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl $(STAMPS)/synth_rule_slots
	$(SYNTH_RUN) tools/synth.tcl $(ECO_SYNTH_DIR) $(RULE_SLOTS) $(SYNTH_THREADS) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR).log 2>&1 || \
	    { tail -n 20 $(ECO_SYNTH_DIR).log; exit 1; }

# Synthesize the RTL of derivative S4 at its own slot count, with its own constraints and stamp
S4_SYNTH_DIR := $(S4_BUILD)/synth
S4_SYNTH_NETLIST := $(S4_SYNTH_DIR)/$(DESIGN).v

.PHONY: s4-synth
$(S4_STAMPS)/synth_rule_slots: FORCE
	@mkdir -p $(@D)
	@echo $(S4_SLOTS) | cmp -s - $@ || echo $(S4_SLOTS) > $@

s4-synth: $(S4_SYNTH_NETLIST)
$(S4_SYNTH_NETLIST): $(S4_RTL_DIR)/done $(S4_STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl $(S4_STAMPS)/synth_rule_slots
	@mkdir -p $(S4_SYNTH_DIR)
	SYNTH_SDC=constraints/s4/func.sdc $(SYNTH_RUN) tools/synth.tcl $(S4_SYNTH_DIR) $(S4_SLOTS) $(SYNTH_THREADS) \
	    $(S4_RTL_FILES) > $(S4_SYNTH_DIR).log 2>&1 || { tail -n 20 $(S4_SYNTH_DIR).log; exit 1; }

# Synthesize the RTL of release 1.3 against its own constraints at 1.1 GHz
R13_SYNTH_DIR := $(R13_BUILD)/synth
R13_SYNTH_NETLIST := $(R13_SYNTH_DIR)/$(DESIGN).v

.PHONY: r13-synth
r13-synth: $(R13_SYNTH_NETLIST)
$(R13_SYNTH_NETLIST): $(R13_RTL_DIR)/done $(R13_STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl $(STAMPS)/synth_rule_slots
	@mkdir -p $(R13_SYNTH_DIR)
	SYNTH_SDC=constraints/r13/func.sdc $(SYNTH_RUN) tools/synth.tcl $(R13_SYNTH_DIR) $(RULE_SLOTS) $(SYNTH_THREADS) \
	    $(R13_RTL_FILES) > $(R13_SYNTH_DIR).log 2>&1 || { tail -n 20 $(R13_SYNTH_DIR).log; exit 1; }

# Synthesize the RTL of release 1.3 against 1.0's constraints: the reference of release 1.4's ECO
R14_SYNTH_DIR := $(BUILD)/r14/synth
R14_SYNTH_NETLIST := $(R14_SYNTH_DIR)/$(DESIGN).v

.PHONY: r14-synth
r14-synth: $(R14_SYNTH_NETLIST)
$(R14_SYNTH_NETLIST): $(R13_RTL_DIR)/done $(STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl $(STAMPS)/synth_rule_slots
	@mkdir -p $(R14_SYNTH_DIR)
	$(SYNTH_RUN) tools/synth.tcl $(R14_SYNTH_DIR) $(RULE_SLOTS) $(SYNTH_THREADS) $(R13_RTL_FILES) > $(R14_SYNTH_DIR).log 2>&1 || \
	    { tail -n 20 $(R14_SYNTH_DIR).log; exit 1; }

# Synthesize the RTL of derivative S4 1.1 at S4's slot count and constraints: the reference of its ECO
S41_SYNTH_DIR := $(BUILD)/s41/synth
S41_SYNTH_NETLIST := $(S41_SYNTH_DIR)/$(DESIGN).v

.PHONY: s41-synth
s41-synth: $(S41_SYNTH_NETLIST)
$(S41_SYNTH_NETLIST): $(S41_RTL_DIR)/done $(S4_STAMPS)/constraints.sha $(RELEASE)/done tools/synth.tcl $(S4_STAMPS)/synth_rule_slots
	@mkdir -p $(S41_SYNTH_DIR)
	SYNTH_SDC=constraints/s4/func.sdc $(SYNTH_RUN) tools/synth.tcl $(S41_SYNTH_DIR) $(S4_SLOTS) $(SYNTH_THREADS) \
	    $(S41_RTL_FILES) > $(S41_SYNTH_DIR).log 2>&1 || { tail -n 20 $(S41_SYNTH_DIR).log; exit 1; }

# Synthesize the candidate rule slot counts side by side
COUNT_SLOTS := 3 4 5 6
COUNT_NETLISTS := $(foreach slots,$(COUNT_SLOTS),$(BUILD)/synth_rs$(slots)/$(DESIGN).v)
COUNT_JOBS := $(shell jobs=$$(( $(THREADS) / $(SYNTH_THREADS) )); echo $$(( jobs > 0 ? jobs : 1 )))

$(BUILD)/synth_rs%/$(DESIGN).v: $(SYNTH_INPUTS)
	$(SYNTH_RUN) tools/synth.tcl $(@D) $* $(SYNTH_THREADS) $(RTL_FILES) > $(@D).log 2>&1

synth-counts: $(STAMPS)/rtl.sha $(STAMPS)/constraints.sha $(RELEASE)/done
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -j $(COUNT_JOBS) $(COUNT_NETLISTS)
	@printf '%-12s %s\n' RULE_SLOTS 'standard cells'
	@for slots in $(COUNT_SLOTS); do \
	    printf '%-12s %s\n' $$slots "$$(cat $(BUILD)/synth_rs$$slots/standard_cells.txt)"; \
	done

# Prove a netlist equal to the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(RELEASE)/lib/fakeram_256x64.lib $(RELEASE)/lib/fakeram_256x128.lib
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S ?= 3600

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below. The scan outputs are taken off both sides, and
# scan_en is held at 0, because only the stitched netlist drives the chains.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: libraries"
	@for library in $(EQUIV_LIBRARIES); do \
	    case $$library in \
	        *.gz) zcat $$library > $(EQUIV_DIR)/in/$$(basename $$library .gz) ;; \
	        *) cp $$library $(EQUIV_DIR)/in/ ;; \
	    esac; \
	done
	@echo "equiv: reference from the RTL"
	$(SYNTH_RUN) ref --top $(DESIGN) -G RULE_SLOTS=$(RULE_SLOTS) --remove-port scan_out \
	    $$(for library in $(EQUIV_DIR)/in/*.lib; do echo --lib $$library; done) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	@echo "equiv: netlist without scan outputs"
	perl -0pe 's/\bscan_out\b/scan_out_removed/g; s/,\s*scan_out_removed(?=\s*[,)])//; s/^(\s*)output(\s[^;]*scan_out_removed;)/$$1wire$$2/m' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(DESIGN)'"; \
	    echo "verilog_design2_top: '$(DESIGN)'"; \
	    echo "liberty_files: [$$(cd $(EQUIV_DIR) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['core_clk', 'hclk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	    echo "threads: $(THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: equiv.log"; \
	} > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(EQUIV_NETLIST)"
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) --config job.yaml
