# ------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ------------------------------------------------------------------

SHELL    := /bin/bash
BUILD    := build
CONFIG   := signoff/cluster_splitter.toml
PYTHON   ?= python3

.PHONY: all ci test test-cells test-model check-cases cases bench bench-ci signoff signoff-run clean

all: test

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: test bench-ci xcheck flow-ci

test: test-cells test-model check-cases

# ------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------

test-model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

# Generated cases must match the committed ones
check-cases:
	rm -rf $(BUILD)/cases-check
	$(PYTHON) model/generate_cases.py --out $(BUILD)/cases-check
	diff -r tests/cases $(BUILD)/cases-check

# ------------------------------------------------------------------
# Bench through sign-off
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench

bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,faults,mutants,coverage --out $(BUILD)/signoff/ci

# ------------------------------------------------------------------
# Sign-off of the whole block
# ------------------------------------------------------------------

# The flow to GDS, the ECO rounds on its routed database, then every check
# on the ECO's result. Each check runs whatever the others give, and the
# target fails at the end if any of them failed. The off-list count and the
# scan check also read the flow's stage databases ahead of the ECO.
SIGNOFF_CHECKS  := offlist scan-check check-floorplan xcheck scan-sim idle-power clock-skew signoff-run
SIGNOFF_VARIANT  = $(FLOW_VARIANT)_eco
FLOW_STAGES      = $(addprefix ../$(FLOW_VARIANT)/,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)

signoff: final
	$(MAKE) --no-print-directory eco
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_VARIANT=$(SIGNOFF_VARIANT) CHECK_STAGE=6_final \
	    OFFLIST_STAGES="1_2_yosys.v $(FLOW_STAGES) 6_final.odb" \
	    SCAN_STAGES="$(filter-out %synth.odb %floorplan.odb,$(FLOW_STAGES)) 6_final.odb" || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# SIGNOFF_ARGS passes options such as --record or -j CORES
signoff-run:
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*

include flow/cells.mk flow/flow.mk flow/checks.mk flow/views.mk flow/power.mk flow/eco.mk
