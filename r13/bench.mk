# Release 1.3 testbench and runs

R13_TB_DIR := $(R13_BUILD)/tb
R13_BENCH_FILES := $(R13_TB_DIR)/cls_model_pkg.sv $(R13_TB_DIR)/hazel_cls_tb.sv
R13_SIM_DIR := $(R13_BUILD)/sim
R13_FAULT_DIR := $(R13_BUILD)/faults
R13_PERIOD_NS := 0.909

# Runs of r13/design.json, named as for 1.1
R13_RUNS := $(shell python3 -c 'import json; print(" ".join(a[1:].replace(" +", "_").replace("=", "-") for a in json.load(open("r13/design.json"))["bench"]["plusargs"]))')

# Lengths that the 1.3 bench must print at 0.909 ns
R13_RESET_LENGTHS := minimum lengths: core reset 15 core_clk edges, fabric reset 7 hclk edges (rated 17 and 8)
R13_RESET_RUNS := $(filter test-resets_%,$(R13_RUNS))

.PHONY: r13-tb check-bench-1.3 check-bench-1.3-bad check-bench-1.3-stream-bad r13-fault-patches r13-sim r13-fault-reset \
    r13-faults r13-fault-ready-gap2 r13-fault-ready-gap1 r13-fault-single-gap1 r13-fault-single-gap2 r13-bench-1.0

# Patch copies of the 1.0 bench and model with the release patch, then the 1.3 patch
$(R13_STAMPS)/tb.sha: FORCE
	@scripts/stamp.sh $@ tb/hazel_cls_tb.sv model/cls_model_pkg.sv eco/tb.patch r13/tb.patch

r13-tb: $(R13_TB_DIR)/done
$(R13_TB_DIR)/done: $(R13_STAMPS)/tb.sha
	rm -rf $(R13_TB_DIR)
	mkdir -p $(R13_TB_DIR)
	cp tb/hazel_cls_tb.sv model/cls_model_pkg.sv $(R13_TB_DIR)
	patch -d $(R13_TB_DIR) -p2 --no-backup-if-mismatch --batch < eco/tb.patch
	patch -d $(R13_TB_DIR) -p2 --no-backup-if-mismatch --batch < r13/tb.patch
	touch $@

# The 1.3 bench against 1.1's: the model alike, the bench apart from the reset lengths and the stream check
check-bench-1.3: $(R13_TB_DIR)/done $(ECO_TB_DIR)/done
	@cmp -s $(ECO_TB_DIR)/cls_model_pkg.sv $(R13_TB_DIR)/cls_model_pkg.sv || \
	    { echo "check-bench-1.3: FAIL: the model differs from 1.1's"; exit 1; }
	@echo "check-bench-1.3: the model is 1.1's"
	@python3 scripts/compare_bench.py $(ECO_TB_DIR)/hazel_cls_tb.sv $(R13_TB_DIR)/hazel_cls_tb.sv

# The same comparison on a copy of the 1.3 bench with one workload line changed, which must fail
check-bench-1.3-bad: $(R13_TB_DIR)/done $(ECO_TB_DIR)/done
	@sh tests/cases/bench_workload_line.sh $(R13_TB_DIR)/hazel_cls_tb.sv $(R13_TB_DIR)/bad
	@if python3 scripts/compare_bench.py $(ECO_TB_DIR)/hazel_cls_tb.sv $(R13_TB_DIR)/bad/hazel_cls_tb.sv \
	        > $(R13_TB_DIR)/bad/check.log 2>&1; then \
	    echo "check-bench-1.3-bad: FAIL: a changed workload line passed"; exit 1; \
	fi; \
	grep -q '^compare_bench: FAIL: line [0-9]* of .* differs outside the reset-length lines and the stream blocks: + stream_nodes(120);$$' \
	    $(R13_TB_DIR)/bad/check.log || \
	    { echo "check-bench-1.3-bad: FAIL: the check failed for another reason"; tail -n 3 $(R13_TB_DIR)/bad/check.log; exit 1; }; \
	grep '^compare_bench: FAIL' $(R13_TB_DIR)/bad/check.log; \
	echo "check-bench-1.3-bad: PASS: the changed workload line fails as it must"

# The same comparison on a copy of the 1.3 bench whose stream check takes a write in any slot up to the later one,
# which must fail
check-bench-1.3-stream-bad: $(R13_TB_DIR)/done $(ECO_TB_DIR)/done
	@sh tests/cases/bench_stream_check_line.sh $(R13_TB_DIR)/hazel_cls_tb.sv $(R13_TB_DIR)/bad_stream
	@if python3 scripts/compare_bench.py $(ECO_TB_DIR)/hazel_cls_tb.sv $(R13_TB_DIR)/bad_stream/hazel_cls_tb.sv \
	        > $(R13_TB_DIR)/bad_stream/check.log 2>&1; then \
	    echo "check-bench-1.3-stream-bad: FAIL: a changed stream check passed"; exit 1; \
	fi; \
	grep -q '^compare_bench: FAIL: the stream check block of .*/bad_stream/hazel_cls_tb.sv, lines [0-9]* to [0-9]*, differs from its pinned text' \
	    $(R13_TB_DIR)/bad_stream/check.log || \
	    { echo "check-bench-1.3-stream-bad: FAIL: the check failed for another reason"; tail -n 3 $(R13_TB_DIR)/bad_stream/check.log; exit 1; }; \
	grep '^compare_bench: FAIL' $(R13_TB_DIR)/bad_stream/check.log; \
	echo "check-bench-1.3-stream-bad: PASS: the changed stream check fails as it must"

# Each fault of release 1.1, rewritten for the files that the 1.3 build writes
R13_FAULT_PATCHES := $(patsubst tests/faults/eco/%,$(R13_FAULT_DIR)/%,$(wildcard tests/faults/eco/*.patch))
r13-fault-patches: $(R13_FAULT_PATCHES)
	@test -n "$(R13_FAULT_PATCHES)" || { echo "r13 faults: FAIL: no patch in tests/faults/eco"; exit 1; }
	@echo "r13 faults: $(words $(R13_FAULT_PATCHES)) patches in $(R13_FAULT_DIR)"

$(R13_FAULT_DIR)/%.patch: tests/faults/eco/%.patch
	@mkdir -p $(@D)
	@grep -q '^--- a/build/eco/rtl/' $< || { echo "r13 faults: $< names no file of build/eco/rtl"; exit 1; }
	sed -E 's#^(---|\+\+\+) ([ab])/build/eco/rtl/#\1 \2/build/r13/rtl/#' $< > $@.tmp
	@! grep -q '^\(---\|+++\) [ab]/build/eco/' $@.tmp || { echo "r13 faults: $@ still names build/eco"; exit 1; }
	@mv $@.tmp $@

# Every run of the design file on the 1.3 RTL with the 1.3 bench at 0.909 ns
# The bench and its stamp are passed in place of 1.1's, so that a change of the bench runs everything again.
r13_sim_args = ECO_SIM_RTL=$(1) ECO_SIM_DIR=$(2) ECO_RUNS="$(R13_RUNS)" ECO_BENCH_FILES="$(R13_BENCH_FILES)" \
    ECO_SIM_INPUTS="$(R13_TB_DIR)/done $(RELEASE)/done $(SIM_DIR)/icg_lvt.v" SIM_PERIOD_NS=$(R13_PERIOD_NS)

# Run the workload at another poll gap
# The name poll_gap holds the underscore that run names put between plusargs, so these runs take a rule of their own.
# Make prefers it to the general rule of eco.mk, because its stem is shorter.
$(ECO_SIM_DIR)/test-workload_poll_gap-%.log: $(ECO_SIM_DIR)/files.f
	@rm -f $@.failed
	@$(call ECO_SIM_RUN,$<,$(SIM_SEED),+test=workload +poll_gap=$*,,$@); eco/check_run.sh $@ $$? test-workload_poll_gap-$*

# A failed run keeps its log as NAME.log.failed, and the checks below read whichever log is there.
# A listed miss is a run that fails at 1.1 GHz for the reason in tb/pending. It must fail with exactly its
# message and no other mismatch, and must come off the list once it passes. None is listed now.
R13_LISTED_MISSES :=

# Each workload run must say which clause judged its node and root-cut writes, which shows that its poll gap arrived
R13_STREAM_CLAUSES := test-workload:'later of the ready and next idle slots' test-workload_poll_gap-1:'next idle slot'

r13-sim: $(R13_RTL_DIR)/done $(R13_TB_DIR)/done
	@status=0; \
	$(MAKE) --no-print-directory -k eco-sim $(call r13_sim_args,$(R13_RTL_DIR),$(R13_SIM_DIR)) || true; \
	listed=""; \
	for entry in $(R13_LISTED_MISSES); do \
	    run=$${entry%%:*}; message=$${entry#*:}; listed="$$listed $$run"; \
	    log=$(R13_SIM_DIR)/$$run.log.failed; \
	    if [ -f $(R13_SIM_DIR)/$$run.log ]; then \
	        echo "r13-sim: FAIL $$run: the listed miss passed, take it off the list and out of tb/pending"; status=1; \
	    elif ! grep -q -F "$$message" $$log 2>/dev/null; then \
	        echo "r13-sim: FAIL $$run: failed without the listed message '$$message'"; status=1; \
	    elif grep '^MISMATCH' $$log | grep -v -q -F "$$message"; then \
	        echo "r13-sim: FAIL $$run: failed on more than the listed miss"; grep '^MISMATCH' $$log | head -n 3; status=1; \
	    else \
	        echo "r13-sim: listed miss $$run:"; grep '^MISMATCH' $$log | sed 's/^/  /'; \
	    fi; \
	done; \
	for run in $(R13_RUNS); do \
	    case " $$listed " in *" $$run "*) continue;; esac; \
	    [ -f $(R13_SIM_DIR)/$$run.log ] || { echo "r13-sim: FAIL $$run"; status=1; }; \
	done; \
	for entry in $(R13_STREAM_CLAUSES); do \
	    run=$${entry%%:*}; clause=$${entry#*:}; \
	    log=$(R13_SIM_DIR)/$$run.log; \
	    [ -f $$log ] || log=$$log.failed; \
	    if grep -q "^node and root-cut writes judged by the $$clause: " $$log 2>/dev/null; then \
	        echo "r13-sim: $$run judged by the $$clause:"; grep -E '^(node|root-cut) writes in ' $$log | sed 's/^/  /'; \
	    else \
	        echo "r13-sim: FAIL $$run: not judged by the $$clause in $$log"; status=1; \
	    fi; \
	done; \
	for run in $(R13_RUNS); do \
	    log=$(R13_SIM_DIR)/$$run.log; \
	    [ -f $$log ] || log=$$log.failed; \
	    grep -q -F 'core period $(R13_PERIOD_NS) ns' $$log 2>/dev/null || \
	        { echo "r13-sim: FAIL $$run: no run at $(R13_PERIOD_NS) ns in $$log"; status=1; }; \
	done; \
	for run in $(R13_RESET_RUNS); do \
	    if grep -q -x -F '$(R13_RESET_LENGTHS)' $(R13_SIM_DIR)/$$run.log 2>/dev/null; then \
	        echo "r13-sim: $$run passed with the 1.3 lengths"; \
	    else \
	        echo "r13-sim: FAIL $$run: no passing log with the 1.3 lengths"; status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "r13-sim: FAIL"; exit 1; fi; \
	echo "r13-sim: PASS: $(words $(R13_RUNS)) runs at $(R13_PERIOD_NS) ns, $(words $(R13_RESET_RUNS)) of them resets runs, with the listed misses above"

# A command kept over a core reset, planted in a copy of the 1.3 RTL
R13_RESET_FAULT := request_kept_over_core_reset
R13_RESET_FAULT_DIR := $(R13_FAULT_DIR)/$(R13_RESET_FAULT)

$(R13_RESET_FAULT_DIR)/rtl/done: $(R13_FAULT_DIR)/$(R13_RESET_FAULT).patch $(R13_RTL_DIR)/done
	rm -rf $(R13_RESET_FAULT_DIR)
	mkdir -p $(R13_RESET_FAULT_DIR)
	cp -r $(R13_RTL_DIR) $(R13_RESET_FAULT_DIR)/rtl
	rm -f $@
	patch -d $(R13_RESET_FAULT_DIR) -p3 --no-backup-if-mismatch --batch < $<
	touch $@

# The resets runs of the 1.3 bench must fail on it with the message that its patch names
r13-fault-reset: $(R13_RESET_FAULT_DIR)/rtl/done $(R13_TB_DIR)/done
	@message=$$(sed -n 's/^message: //p' $(R13_FAULT_DIR)/$(R13_RESET_FAULT).patch); \
	test -n "$$message" || { echo "r13-fault-reset: FAIL: its patch names no message"; exit 1; }; \
	folder=$(R13_RESET_FAULT_DIR); \
	rm -rf $$folder/sim; \
	if $(MAKE) --no-print-directory -k $(call r13_sim_args,$$folder/rtl,$$folder/sim) \
	        $(addprefix $$folder/sim/,$(addsuffix .log,$(R13_RESET_RUNS))) > $$folder.log 2>&1; then \
	    echo "r13-fault-reset: FAIL: every resets run passed"; exit 1; \
	fi; \
	grep '^eco-sim: ' $$folder.log; \
	runs=$$(grep -l -F -- "$$message" $$folder/sim/*.failed 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log\.failed$$//'); \
	if [ -z "$$runs" ]; then \
	    echo "r13-fault-reset: FAIL: runs failed without the message: $$message"; exit 1; \
	fi; \
	for run in $$runs; do \
	    grep -q -x -F '$(R13_RESET_LENGTHS)' $$folder/sim/$$run.log.failed || \
	        { echo "r13-fault-reset: FAIL $$run: the log does not show the 1.3 lengths"; exit 1; }; \
	done; \
	grep -h -F -- "$$message" $$folder/sim/*.failed | head -n 2 | sed 's/^/  /'; \
	echo "r13-fault-reset: PASS: $(R13_RESET_FAULT) caught by $$(echo $$runs | tr ' ' ',') with the 1.3 lengths"

# Each fault of release 1.1 in a copy of the 1.3 RTL, which must fail a run of the 1.3 design file with the message
# that its patch names
R13_FAULT_NAMES := $(basename $(notdir $(wildcard tests/faults/eco/*.patch)))

$(R13_FAULT_DIR)/%/rtl/done: $(R13_FAULT_DIR)/%.patch $(R13_RTL_DIR)/done
	rm -rf $(R13_FAULT_DIR)/$*
	mkdir -p $(R13_FAULT_DIR)/$*
	cp -r $(R13_RTL_DIR) $(R13_FAULT_DIR)/$*/rtl
	rm -f $@
	patch -d $(R13_FAULT_DIR)/$* -p3 --no-backup-if-mismatch --batch --quiet < $<
	touch $@

r13-faults: $(R13_TB_DIR)/done $(addprefix $(R13_FAULT_DIR)/,$(addsuffix /rtl/done,$(R13_FAULT_NAMES)))
	@test -n "$(R13_FAULT_NAMES)" || { echo "r13-faults: FAIL: no patch in tests/faults/eco"; exit 1; }
	@status=0; \
	for name in $(R13_FAULT_NAMES); do \
	    message=$$(sed -n 's/^message: //p' $(R13_FAULT_DIR)/$$name.patch); \
	    folder=$(R13_FAULT_DIR)/$$name; \
	    if [ -z "$$message" ]; then echo "r13-faults: FAIL $$name: its patch names no message"; status=1; continue; fi; \
	    rm -rf $$folder/runs; \
	    if $(MAKE) --no-print-directory -k eco-sim $(call r13_sim_args,$$folder/rtl,$$folder/runs) > $$folder/runs.log 2>&1; then \
	        echo "r13-faults: FAIL $$name: every run passed"; status=1; continue; \
	    fi; \
	    runs=$$(grep -l -F -- "$$message" $$folder/runs/*.failed 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log\.failed$$//'); \
	    if [ -z "$$runs" ]; then \
	        echo "r13-faults: FAIL $$name: runs failed without the message: $$message"; status=1; continue; \
	    fi; \
	    echo "r13-faults: $$name caught by $$(echo $$runs | tr ' ' ','):"; \
	    grep -h -F -- "$$message" $$folder/runs/*.failed | head -n 2 | sed 's/^/  /'; \
	done; \
	if [ $$status -ne 0 ]; then echo "r13-faults: FAIL"; exit 1; fi; \
	echo "r13-faults: PASS: $(words $(R13_FAULT_NAMES)) faults caught by the 1.3 bench at $(R13_PERIOD_NS) ns"

# Command-path faults of 1.3's write stream, each planted in a copy of the 1.3 RTL
# command_ready_late sets command_ready one core cycle late. single_entry raises BUSY while one entry is held, so
# that the fabric offers one command at a time and loses write bandwidth, as release 1.0 did.
R13_STREAM_FAULTS := command_ready_late single_entry

$(foreach fault,$(R13_STREAM_FAULTS),$(R13_FAULT_DIR)/$(fault)/rtl/done): $(R13_FAULT_DIR)/%/rtl/done: \
        tests/faults/r13/%.patch $(R13_RTL_DIR)/done
	rm -rf $(R13_FAULT_DIR)/$*
	mkdir -p $(R13_FAULT_DIR)/$*
	cp -r $(R13_RTL_DIR) $(R13_FAULT_DIR)/$*/rtl
	rm -f $@
	patch -d $(R13_FAULT_DIR)/$* -p3 --no-backup-if-mismatch --batch < $<
	touch $@

# Each workload run must fail on its fault with the message of the clause that judges it
# The poll gap of 2 offers a write every 10 ns, slower than the idle slots, and the poll gap of 1 every 8 ns.
r13-fault-ready-gap2: R13_FAULT_RUN := test-workload
r13-fault-ready-gap2: R13_FAULT_MESSAGE := writes that missed the later of the ready and next idle slots
r13-fault-ready-gap1: R13_FAULT_RUN := test-workload_poll_gap-1
r13-fault-ready-gap1: R13_FAULT_MESSAGE := writes in the next idle slot
r13-fault-ready-gap2 r13-fault-ready-gap1: R13_PLANTED := command_ready_late
r13-fault-single-gap1: R13_FAULT_RUN := test-workload_poll_gap-1
r13-fault-single-gap1: R13_FAULT_MESSAGE := writes in the next idle slot
r13-fault-single-gap1: R13_PLANTED := single_entry

r13-fault-ready-gap2 r13-fault-ready-gap1: $(R13_FAULT_DIR)/command_ready_late/rtl/done $(R13_TB_DIR)/done
r13-fault-single-gap1: $(R13_FAULT_DIR)/single_entry/rtl/done $(R13_TB_DIR)/done
r13-fault-ready-gap2 r13-fault-ready-gap1 r13-fault-single-gap1:
	@folder=$(R13_FAULT_DIR)/$(R13_PLANTED)/$(R13_FAULT_RUN); \
	rm -rf $$folder; \
	if $(MAKE) --no-print-directory $(call r13_sim_args,$(R13_FAULT_DIR)/$(R13_PLANTED)/rtl,$$folder) \
	        $$folder/$(R13_FAULT_RUN).log > $$folder.log 2>&1; then \
	    grep -E '^(node|root-cut) writes in |judged by' $$folder/$(R13_FAULT_RUN).log | sed 's/^/  /'; \
	    echo "$@: FAIL: $(R13_FAULT_RUN) passed with $(R13_PLANTED)"; exit 1; \
	fi; \
	grep '^eco-sim: ' $$folder.log; \
	if ! grep -q -E '^MISMATCH at [0-9.]+ ns: (node|root-cut) $(R13_FAULT_MESSAGE): [0-9]+ of [0-9]+$$' \
	        $$folder/$(R13_FAULT_RUN).log.failed 2>/dev/null; then \
	    echo "$@: FAIL: $(R13_FAULT_RUN) failed without the message: $(R13_FAULT_MESSAGE)"; exit 1; \
	fi; \
	grep '^MISMATCH' $$folder/$(R13_FAULT_RUN).log.failed | sed 's/^/  /'; \
	echo "$@: PASS: $(R13_PLANTED) caught by $(R13_FAULT_RUN) at $(R13_PERIOD_NS) ns"

# The bandwidth that single_entry loses is seen only by the 1.1 clause. The later-of-two clause of the poll-gap-2 run
# counts from acceptance and passes it, which this target shows.
r13-fault-single-gap2: $(R13_FAULT_DIR)/single_entry/rtl/done $(R13_TB_DIR)/done
	@folder=$(R13_FAULT_DIR)/single_entry/test-workload; \
	rm -rf $$folder; \
	$(MAKE) --no-print-directory $(call r13_sim_args,$(R13_FAULT_DIR)/single_entry/rtl,$$folder) \
	    $$folder/test-workload.log > $$folder.log 2>&1; status=$$?; \
	log=$$folder/test-workload.log; [ -f $$log ] || log=$$log.failed; \
	grep -E '^(node|root-cut) writes in |judged by|^MISMATCH' $$log | sed 's/^/  /'; \
	if [ $$status -ne 0 ]; then echo "$@: single_entry fails the poll-gap-2 run"; \
	else echo "$@: single_entry passes the poll-gap-2 run, whose later-of-two clause cannot see lost bandwidth"; fi

# The 1.3 bench on the 1.1 RTL at 1.0 GHz, where the master keeps pace with the idle slots, must judge the node and
# root-cut writes by the 1.1 clause and count them as the 1.1 bench does
R13_STREAM_DIR := $(R13_BUILD)/bench_stream
R13_NEXT_SLOT_LINES := ^(node|root-cut) writes in the next idle slot:
R13_NEXT_SLOT_CLAUSE := node and root-cut writes judged by the next idle slot: one offered every 10.00 ns, one idle slot every 10.00 ns

r13-bench-1.0: $(ECO_RTL_DIR)/done $(ECO_TB_DIR)/done $(R13_TB_DIR)/done
	@rm -rf $(R13_STREAM_DIR)/1.1 $(R13_STREAM_DIR)/1.3
	@status=0; \
	$(MAKE) --no-print-directory ECO_SIM_DIR=$(R13_STREAM_DIR)/1.1 SIM_PERIOD_NS=1.0 \
	    $(R13_STREAM_DIR)/1.1/test-workload.log || status=1; \
	$(MAKE) --no-print-directory ECO_SIM_DIR=$(R13_STREAM_DIR)/1.3 ECO_BENCH_FILES="$(R13_BENCH_FILES)" \
	    ECO_SIM_INPUTS="$(R13_TB_DIR)/done $(RELEASE)/done $(SIM_DIR)/icg_lvt.v" SIM_PERIOD_NS=1.0 \
	    $(R13_STREAM_DIR)/1.3/test-workload.log || status=1; \
	if [ $$status -ne 0 ]; then echo "r13-bench-1.0: FAIL: a workload run at 1.0 GHz failed"; exit 1; fi; \
	for release in 1.1 1.3; do \
	    grep -E '$(R13_NEXT_SLOT_LINES)' $(R13_STREAM_DIR)/$$release/test-workload.log > $(R13_STREAM_DIR)/$$release/counts.txt; \
	    [ $$(wc -l < $(R13_STREAM_DIR)/$$release/counts.txt) -eq 2 ] || \
	        { echo "r13-bench-1.0: FAIL: the $$release bench printed no node and root-cut counts"; exit 1; }; \
	done; \
	grep -q -x -F '$(R13_NEXT_SLOT_CLAUSE)' $(R13_STREAM_DIR)/1.3/test-workload.log || \
	    { echo "r13-bench-1.0: FAIL: the 1.3 bench did not judge by the next idle slot"; exit 1; }; \
	if ! diff $(R13_STREAM_DIR)/1.1/counts.txt $(R13_STREAM_DIR)/1.3/counts.txt; then \
	    echo "r13-bench-1.0: FAIL: the 1.3 bench counts otherwise than the 1.1 bench"; exit 1; \
	fi; \
	sed 's/^/  /' $(R13_STREAM_DIR)/1.3/counts.txt; \
	echo "r13-bench-1.0: PASS: both benches pass at 1.0 GHz with the counts above, judged by the next idle slot"
