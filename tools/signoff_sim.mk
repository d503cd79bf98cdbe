# Netlist simulations under the simulator Poppy

CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS_RVT := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
NETLIST_CELLS := $(BUILD)/scan/cells
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_SETTINGS ?= flow/hazel_cls/setup.tcl
SCAN_SPARES ?=
XPROP_DIR ?= $(BUILD)/xprop
XPROP_NETLISTS ?= $(SYNTH_NETLIST)
XPROP_SEED ?= 1

.PHONY: scan-sim xprop-sim scan-sim-bad xprop-sim-bad

# Name the kit's RVT models again for the LVT and SLVT cells, which have no Verilog view of their own
$(NETLIST_CELLS)/done: $(CELL_MODELS_RVT)
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS_RVT); do \
	    test -s $$model || { echo "netlist cells: missing $$model"; exit 1; }; \
	    for vt in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	@{ printf '%s\n' $(CELL_MODELS_RVT); ls $(@D)/*_L.v $(@D)/*_SL.v; } > $(@D)/cells.f
	@echo "netlist cells: $$(wc -l < $(@D)/cells.f) model files"
	@touch $@

# Shift every chain of the final netlist
# Usage: make scan-sim [SCAN_NETLIST=FILE] [SCAN_SETTINGS="FILE ..."] [SCAN_PLUSARGS=...]
SCAN_PLUSARGS ?=
scan-sim: $(NETLIST_CELLS)/done
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -n "$(wildcard $(RELEASE)/verilog/*.v)" || { echo "scan-sim: FAIL: no memory models"; exit 1; }
	@echo "scan-sim: tracing the chains of $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --models '$(CELL_MODEL_DIR)/*.v' '$(RELEASE)/verilog/*.v' \
	    --settings $(SCAN_SETTINGS) $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') --out $(SCAN_DIR)/chains.txt || \
	    { echo "scan-sim: FAIL: chain trace"; exit 1; }
	@awk '!/^#/ { printf "+chain%d_length=%d +chain%d_inverted=%d\n", $$1, $$2, $$1, $$3 }' \
	    $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/plusargs.txt
	@printf '%s\n' tb/scan_shift_tb.sv $(SCAN_NETLIST) $(wildcard $(RELEASE)/verilog/*.v) > $(SCAN_DIR)/files.f
	@echo "scan-sim: simulating, log in $(SCAN_DIR)/scan_shift.log"
	@$(SIM_RUN) sim -f $(SCAN_DIR)/files.f -f $(NETLIST_CELLS)/cells.f --top scan_shift_tb -nospecify \
	    $$(cat $(SCAN_DIR)/plusargs.txt) $(SCAN_PLUSARGS) > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	    grep '^scan_shift: ' $(SCAN_DIR)/scan_shift.log | grep -v ': cycle '; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(SCAN_DIR)/scan_shift.log; then \
	        tail -n 5 $(SCAN_DIR)/scan_shift.log; echo "scan-sim: FAIL: $(SCAN_NETLIST)"; exit 1; \
	    fi
	@echo "scan-sim: PASS: $(SCAN_NETLIST)"

# Same check on netlist copies with one scan input bypassed and one scan enable tied low, and with
# scan_en pulsed outside its window, each of which must fail
SCAN_FAULTS := si se
scan-sim-bad: $(NETLIST_CELLS)/done
	@test -s $(SCAN_NETLIST) || { echo "scan-sim-bad: FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@for fault in $(SCAN_FAULTS); do \
	    python3 tests/cases/scan_chain_fault.py $$fault $(SCAN_NETLIST) $(BUILD)/scan/bad_$$fault/final.v || exit 1; \
	    if $(MAKE) --no-print-directory scan-sim SCAN_DIR=$(BUILD)/scan/bad_$$fault \
	            SCAN_NETLIST=$(BUILD)/scan/bad_$$fault/final.v > $(BUILD)/scan/bad_$$fault/run.log 2>&1; then \
	        echo "scan-sim-bad: FAIL: the $$fault fault was not caught"; exit 1; \
	    fi; \
	    grep -E 'FAIL|error|expected' $(BUILD)/scan/bad_$$fault/run.log | grep -v '^make' | head -n 6; \
	    echo "scan-sim-bad: the $$fault fault fails as it must"; \
	done
	@mkdir -p $(BUILD)/scan/bad_window
	@if $(MAKE) --no-print-directory scan-sim SCAN_DIR=$(BUILD)/scan/bad_window \
	        SCAN_PLUSARGS=+scan_en_outside_window > $(BUILD)/scan/bad_window/run.log 2>&1; then \
	    echo "scan-sim-bad: FAIL: scan_en outside its window was not caught"; exit 1; \
	fi; \
	grep -q 'scan_shift: FAIL: scan_en left its window' $(BUILD)/scan/bad_window/run.log || \
	    { echo "scan-sim-bad: FAIL: the window fault failed for another reason"; exit 1; }; \
	grep -E 'scan_en' $(BUILD)/scan/bad_window/run.log | head -n 3; \
	echo "scan-sim-bad: scan_en outside its window fails as it must"
	@echo "scan-sim-bad: PASS: every fault was caught"

# Four-state reset run of each netlist from unknown registers and memories
# Usage: make xprop-sim [XPROP_NETLISTS="FILE ..."]
xprop-sim: $(NETLIST_CELLS)/done
	@mkdir -p $(XPROP_DIR)
	@test -n "$(wildcard $(RELEASE)/verilog/*.v)" || { echo "xprop-sim: FAIL: no memory models"; exit 1; }
	@for netlist in $(XPROP_NETLISTS); do \
	    test -s $$netlist || { echo "xprop-sim: FAIL: no netlist $$netlist"; exit 1; }; \
	    name=$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v); \
	    printf '%s\n' tb/xprop_tb.sv $$netlist $(wildcard $(RELEASE)/verilog/*.v) > $(XPROP_DIR)/$$name.f; \
	    echo "xprop-sim: simulating $$netlist, log in $(XPROP_DIR)/$$name.log"; \
	    $(SIM_RUN) sim -f $(XPROP_DIR)/$$name.f -f $(NETLIST_CELLS)/cells.f --top xprop_tb -nospecify \
	        --seed $(XPROP_SEED) > $(XPROP_DIR)/$$name.log 2>&1; status=$$?; \
	    grep '^xprop: ' $(XPROP_DIR)/$$name.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' $(XPROP_DIR)/$$name.log; then \
	        tail -n 5 $(XPROP_DIR)/$$name.log; echo "xprop-sim: FAIL: $$netlist"; exit 1; \
	    fi; \
	done
	@echo "xprop-sim: PASS: $(XPROP_NETLISTS)"

# Same run with the core reset cut off, which must fail
xprop-sim-bad: $(NETLIST_CELLS)/done
	@mkdir -p $(XPROP_DIR)/bad
	@python3 tests/cases/xprop_reset_cut.py $(SYNTH_NETLIST) $(XPROP_DIR)/bad/hazel_cls.v
	@if $(MAKE) --no-print-directory xprop-sim XPROP_DIR=$(XPROP_DIR)/bad \
	        XPROP_NETLISTS=$(XPROP_DIR)/bad/hazel_cls.v > $(XPROP_DIR)/bad/run.log 2>&1; then \
	    echo "xprop-sim-bad: FAIL: the cut reset was not caught"; exit 1; \
	fi
	@grep -E '^xprop: ([0-9.]+ ns|FAIL)' $(XPROP_DIR)/bad/run.log | head -n 6
	@echo "xprop-sim-bad: PASS: the cut reset fails as it must"
