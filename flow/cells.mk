# ---------------------------------------------------------------------------
# cells.mk : approved cell list, off-list count and scan check
# ---------------------------------------------------------------------------

PDK_ROOT       ?= /opt/pdk
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3

CELLS_DIR      ?= build/cells
CELL_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
CELL_MACROS    ?= sky130_sram_*

# Stage results, set by the flow that includes this file
RESULTS_DIR    ?=
OFFLIST_STAGES ?= 1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
SCAN_STAGES    ?= 3_place.odb 4_cts.odb 5_route.odb 6_final.odb

CELL_MACRO_ARGS = $(foreach pattern,$(CELL_MACROS),--macro '$(pattern)')

.PHONY: cells test-cells offlist scan-check

# ---------------------------------------------------------------------------
# Cell list
# ---------------------------------------------------------------------------

cells: $(CELLS_DIR)/dont_use.mk

$(CELLS_DIR)/dont_use.mk: scripts/approved_cells.py $(CELL_KIT)/cdl/sky130_fd_sc_hd.cdl \
                          $(FLOW_HOME)/platforms/sky130hd/config.mk
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR)

test-cells:
	$(PYTHON) -m unittest discover -s tests/cells -p 'test_*.py' -v

# ---------------------------------------------------------------------------
# Checks on flow results
# ---------------------------------------------------------------------------

offlist: cells
	@test -n "$(RESULTS_DIR)" || { echo "offlist: RESULTS_DIR is not set"; exit 1; }
	$(PYTHON) scripts/count_offlist.py --cells $(CELLS_DIR) $(CELL_MACRO_ARGS) \
	    $(addprefix $(RESULTS_DIR)/,$(OFFLIST_STAGES))

scan-check: cells
	@test -n "$(RESULTS_DIR)" || { echo "scan-check: RESULTS_DIR is not set"; exit 1; }
	$(PYTHON) scripts/check_scan_flops.py --cells $(CELLS_DIR) $(CELL_MACRO_ARGS) \
	    $(addprefix $(RESULTS_DIR)/,$(SCAN_STAGES))
