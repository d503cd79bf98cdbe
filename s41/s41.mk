# Derivative S4 1.1: release 1.3's function at four rule slots, as a functional ECO on S4 1.0's routed layout,
# built under $(S41_BUILD)

S41_FAULT_DIR := $(S41_BUILD)/faults

.PHONY: s41-fault-patches

# Each fault of release 1.1 on the files that the S4 1.1 build writes
S41_FAULT_PATCHES := $(patsubst tests/faults/eco/%,$(S41_FAULT_DIR)/%,$(wildcard tests/faults/eco/*.patch))
s41-fault-patches: $(S41_FAULT_PATCHES)
	@test -n "$(S41_FAULT_PATCHES)" || { echo "s41 faults: FAIL: no patch in tests/faults/eco"; exit 1; }
	@echo "s41 faults: $(words $(S41_FAULT_PATCHES)) patches in $(S41_FAULT_DIR)"

$(S41_FAULT_DIR)/%.patch: tests/faults/eco/%.patch
	@mkdir -p $(@D)
	@grep -q '^--- a/build/eco/rtl/' $< || { echo "s41 faults: $< names no file of build/eco/rtl"; exit 1; }
	sed -E 's#^(---|\+\+\+) ([ab])/build/eco/rtl/#\1 \2/build/s41/rtl/#' $< > $@.tmp
	@! grep -q '^\(---\|+++\) [ab]/build/eco/' $@.tmp || { echo "s41 faults: $@ still names build/eco"; exit 1; }
	@mv $@.tmp $@

-include s41/bench.mk
-include s41/layout.mk
-include s41/spares.mk
