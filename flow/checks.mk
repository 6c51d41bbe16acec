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
