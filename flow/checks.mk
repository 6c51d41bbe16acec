# ------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# ------------------------------------------------------------------

BUILD ?= build

.PHONY: xcheck

# ------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------

# The copy with a lost reset must fail on an unknown output, so that a pass
# of the real RTL cannot come from a check that sees nothing
xcheck:
	scripts/reset_xcheck.sh
	@mkdir -p $(BUILD)/xcheck
	@if scripts/reset_xcheck.sh --broken > $(BUILD)/xcheck/broken.log 2>&1; then \
	    echo "XCHECK FAIL: the copy with a lost reset passed"; exit 1; \
	elif ! grep -q '^XCHECK FAIL: [0-9]* unknown samples' $(BUILD)/xcheck/broken.log; then \
	    cat $(BUILD)/xcheck/broken.log; echo "XCHECK FAIL: the copy with a lost reset did not run"; exit 1; \
	else \
	    echo "XCHECK copy with a lost reset: $$(grep '^XCHECK FAIL' $(BUILD)/xcheck/broken.log), as expected"; \
	fi

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

SCAN_DB ?= $(BUILD)/flow/results/sky130hd/cluster_splitter/base/6_final.odb

.PHONY: scan-sim

# The copy with two neighbours swapped must fail on chain 3 alone, so that
# a pass of the real netlist cannot come from a bench that sees nothing
scan-sim:
	scripts/scan_shift_sim.sh $(SCAN_DB)
	@mkdir -p $(BUILD)/scan
	@if scripts/scan_shift_sim.sh --broken $(SCAN_DB) > $(BUILD)/scan/broken.log 2>&1; then \
	    echo "SCAN SHIFT FAIL: the copy with swapped neighbours passed"; exit 1; \
	elif ! grep -q '^SCAN SHIFT FAIL: chains 3$$' $(BUILD)/scan/broken.log; then \
	    cat $(BUILD)/scan/broken.log; echo "SCAN SHIFT FAIL: the copy with swapped neighbours did not fail on chain 3 alone"; exit 1; \
	else \
	    echo "SCAN SHIFT copy with swapped neighbours: $$(grep '^SCAN SHIFT FAIL' $(BUILD)/scan/broken.log), as expected"; \
	fi
