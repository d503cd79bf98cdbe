# Release 1.3 against release 1.1 at the RTL

EQUIV_R13_DIR := $(R13_BUILD)/equiv
EQUIV_R13_WALL_S ?= 600
EQUIV_R13_JOBS := cut bypass

# Registers of the error path
# The counts and the log read the l1_*_q registers, which 1.1 loads from the first level's events and 1.3 from
# its new l1_*_d registers. The cut job takes each l1_*_q as an input on both sides and compares each l1_*_d
# input with 1.1's l1_*_q input. The bypass job replaces each l1_*_d by a wire and compares all the rest. Each
# job checks the part of the path that the other one leaves open.
EQUIV_R13_CUT := u_commit.l1_corr_q u_commit.l1_unc_q u_commit.l1_addr_q
EQUIV_R13_INSERTED := u_commit.l1_corr_d:u_commit.l1_corr_q u_commit.l1_unc_d:u_commit.l1_unc_q \
    u_commit.l1_addr_d:u_commit.l1_addr_q
EQUIV_R13_BYPASS := u_commit.l1_corr_d u_commit.l1_unc_d u_commit.l1_addr_d

# Pass each list to the cut script with commas, or as "-" when empty
equiv_r13_comma := ,
equiv_r13_space := $() $()
equiv_r13_list = $(or $(subst $(equiv_r13_space),$(equiv_r13_comma),$(strip $(1))),-)
equiv_r13_golden_cut := $(call equiv_r13_list,$(EQUIV_R13_CUT)) - -
equiv_r13_candidate_cut := $(call equiv_r13_list,$(EQUIV_R13_CUT)) $(call equiv_r13_list,$(EQUIV_R13_INSERTED)) -
equiv_r13_golden_bypass := - - -
equiv_r13_candidate_bypass := - - $(call equiv_r13_list,$(EQUIV_R13_BYPASS))

# Read only the libraries of the cells that the RTL instantiates, the clock gate and the macros
EQUIV_R13_LIBRARIES := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) \
    $(RELEASE)/lib/fakeram_256x64.lib $(RELEASE)/lib/fakeram_256x128.lib

EQUIV_R13_BAD_PATCH := tests/cases/equiv_irq_unmasked.patch
EQUIV_R13_BAD_RTL := $(EQUIV_R13_DIR)/bad/rtl
EQUIV_R13_BAD_FILES := $(patsubst $(R13_RTL_DIR)/%,$(EQUIV_R13_BAD_RTL)/%,$(R13_RTL_FILES))

# Write flat references of 1.1 and of the 1.3 RTL files $(2) into $(1)/ref
define equiv_r13_references
	@rm -rf $(1) && mkdir -p $(1)/ref
	@echo "equiv-1.3: references of 1.1 and 1.3 in $(1)/ref"
	$(SYNTH_RUN) ref --top $(DESIGN) -G RULE_SLOTS=$(RULE_SLOTS) $(addprefix --lib ,$(EQUIV_R13_LIBRARIES)) \
	    --findings $(1)/ref/findings_1.1.txt -o $(1)/ref/ref_1.1.v $(ECO_RTL_FILES) > $(1)/ref/ref_1.1.log 2>&1 || \
	    { tail -n 20 $(1)/ref/ref_1.1.log; exit 1; }
	$(SYNTH_RUN) ref --top $(DESIGN) -G RULE_SLOTS=$(RULE_SLOTS) $(addprefix --lib ,$(EQUIV_R13_LIBRARIES)) \
	    --findings $(1)/ref/findings_1.3.txt -o $(1)/ref/ref_1.3.v $(2) > $(1)/ref/ref_1.3.log 2>&1 || \
	    { tail -n 20 $(1)/ref/ref_1.3.log; exit 1; }

endef

# Prepare and run the job $(2) on the references in $(1), leaving the checker's exit code in $(1)/$(2)/exit_code
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# every input one level below. The reference side keeps its x values free, and the candidate side, which
# cannot hold x, has them set to 0, so a pass also shows that no x of 1.1 reaches a compared point.
define equiv_r13_job
	@mkdir -p $(1)/$(2)/in
	@cp $(EQUIV_R13_LIBRARIES) $(1)/$(2)/in/
	@echo "equiv-1.3: $(2) job"
	yosys -q -l $(1)/$(2)/golden.log -p "tcl scripts/equiv_cut.tcl $(1)/ref/ref_1.1.v $(DESIGN) \
	    $(1)/$(2)/in/golden.v words $(equiv_r13_golden_$(2))"
	yosys -q -l $(1)/$(2)/candidate.log -p "tcl scripts/equiv_cut.tcl $(1)/ref/ref_1.3.v $(DESIGN) \
	    $(1)/$(2)/in/candidate.v gates $(equiv_r13_candidate_$(2))"
	@sort $(1)/$(2)/in/golden.v.ports > $(1)/$(2)/ports_golden.txt
	@sort $(1)/$(2)/in/candidate.v.ports > $(1)/$(2)/ports_candidate.txt
	@cmp -s $(1)/$(2)/ports_golden.txt $(1)/$(2)/ports_candidate.txt || { echo "equiv-1.3: FAIL: the $(2) job's \
	    designs have different ports"; diff $(1)/$(2)/ports_golden.txt $(1)/$(2)/ports_candidate.txt; exit 1; }
	@{ \
	    echo "input_paths:"; \
	    echo "  - ['in/golden.v']"; \
	    echo "  - ['in/candidate.v']"; \
	    echo "verilog_design1_top: '$(DESIGN)'"; \
	    echo "verilog_design2_top: '$(DESIGN)'"; \
	    echo "liberty_files: [$$(cd $(1)/$(2) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	    echo "registers: paired"; \
	    echo "coarse_cells: true"; \
	    echo "fine_cells: both"; \
	    echo "golden_x: free"; \
	    echo "clock: ['core_clk', 'hclk']"; \
	    echo "budget_wall_s: $(EQUIV_R13_WALL_S)"; \
	    echo "threads: 4"; \
	    echo "report_json: report.json"; \
	    echo "log_file: equiv.log"; \
	} > $(1)/$(2)/job.yaml
	@cd $$(realpath $(1)/$(2)) && { $(EQUIV_RUN) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	@grep -E 'Verdict|Found difference' $(1)/$(2)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv-1.3: $(2): /'

endef

.PHONY: equiv-1.3 equiv-1.3-bad

# Prove 1.3 equal to 1.1 in both jobs, where only exit 0 passes
equiv-1.3: $(ECO_RTL_DIR)/done $(R13_RTL_DIR)/done $(RELEASE)/done
	$(call equiv_r13_references,$(EQUIV_R13_DIR)/release,$(R13_RTL_FILES))
	$(foreach job,$(EQUIV_R13_JOBS),$(call equiv_r13_job,$(EQUIV_R13_DIR)/release,$(job)))
	@status=0; \
	for job in $(EQUIV_R13_JOBS); do \
	    code=$$(cat $(EQUIV_R13_DIR)/release/$$job/exit_code); \
	    [ "$$code" = 0 ] || { echo "equiv-1.3: FAIL: $$job job exit $$code, see $(EQUIV_R13_DIR)/release/$$job/equiv.log"; status=1; }; \
	done; \
	[ $$status = 0 ] || exit 1; \
	echo "equiv-1.3: PASS: 1.3 equals 1.1 in both jobs (exit 0), cut at u_commit.l1_corr_q, l1_unc_q and l1_addr_q with 1.3's l1_corr_d, l1_unc_d and l1_addr_d compared at their inputs, and with those three bypassed"

# Run both jobs on a copy of the 1.3 RTL whose interrupt ignores its enable, where only exit 1 at irq passes
equiv-1.3-bad: $(ECO_RTL_DIR)/done $(R13_RTL_DIR)/done $(RELEASE)/done $(EQUIV_R13_BAD_PATCH)
	@rm -rf $(EQUIV_R13_BAD_RTL) && mkdir -p $(dir $(EQUIV_R13_BAD_RTL))
	@cp -r $(R13_RTL_DIR) $(EQUIV_R13_BAD_RTL)
	patch -d $(dir $(EQUIV_R13_BAD_RTL)) -p1 --no-backup-if-mismatch --batch < $(EQUIV_R13_BAD_PATCH)
	$(call equiv_r13_references,$(EQUIV_R13_DIR)/bad/run,$(EQUIV_R13_BAD_FILES))
	$(foreach job,$(EQUIV_R13_JOBS),$(call equiv_r13_job,$(EQUIV_R13_DIR)/bad/run,$(job)))
	@status=0; \
	for job in $(EQUIV_R13_JOBS); do \
	    code=$$(cat $(EQUIV_R13_DIR)/bad/run/$$job/exit_code); \
	    if [ "$$code" != 1 ]; then \
	        echo "equiv-1.3-bad: FAIL: $$job job exit $$code where only 1 passes"; status=1; \
	    elif ! grep -q 'Found difference for PO: irq ' $(EQUIV_R13_DIR)/bad/run/$$job/run.log; then \
	        echo "equiv-1.3-bad: FAIL: $$job job not equivalent, but not at irq"; status=1; \
	    fi; \
	done; \
	[ $$status = 0 ] || exit 1; \
	echo "equiv-1.3-bad: PASS: the unmasked interrupt is not equivalent in either job, as it must be (exit 1 twice)"
