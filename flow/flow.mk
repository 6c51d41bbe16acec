# ------------------------------------------------------------------
# flow.mk : implementation flow targets for cluster_splitter
# ------------------------------------------------------------------

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG   := $(FLOW_ROOT)/flow/config.mk
FLOW_WORK     := $(FLOW_ROOT)/build/flow
FLOW_VARIANT  ?= base
FLOW_RESULTS  := $(FLOW_WORK)/results/sky130hd/cluster_splitter/$(FLOW_VARIANT)
FLOW_STAMPS   := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_CORES    ?= 8
RTL_FILES     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
SRAM_VIEWS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS   := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM_COPY := $(FLOW_ROOT)/build/platform

# Approved cell list from flow/cells.mk
CELLS_DIR         ?= build/cells
APPROVED_DONT_USE := $(abspath $(CELLS_DIR))/dont_use_cells.txt
DONT_USE_FILE     := $(FLOW_WORK)/dont_use_cells.txt

# Results for the off-list count and the scan check of flow/cells.mk
RESULTS_DIR = $(FLOW_RESULTS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	DONT_USE_FILE=$(DONT_USE_FILE) NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(FLOW_VARIANT) $(ORFS_ARGS)

# Content-addressed inputs: a file is replaced only when its content
# changes, so the flow's time stamps rerun only the stages that depend on it.
define replace_if_changed
	cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: flow-inputs synth floorplan place cts route final power-sources ci-flow flow-ci check-floorplan early place-report flow-clean FORCE

# ==================================================================
# Inputs
# ==================================================================

$(PLATFORM_COPY)/%.lef: FORCE
	@mkdir -p $(@D)
	@sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_VIEWS)/lef/$*.lef > $@.new
	@$(call replace_if_changed,$@)

$(PLATFORM_COPY)/%.lib: FORCE
	@mkdir -p $(@D)
	@sed '/max_transition *: *0.04 *;/d' $(SRAM_VIEWS)/lib/$*_TT_1p8V_25C.lib > $@.new
	@$(call replace_if_changed,$@)

$(DONT_USE_FILE): cells FORCE
	@mkdir -p $(@D)
	@cp $(APPROVED_DONT_USE) $@.new
	@$(call replace_if_changed,$@)

# The flow's constraints: the functional mode, then the flow's own setting
# of the shift enable
$(FLOW_WORK)/constraints/flow.sdc: FORCE
	@mkdir -p $(@D)
	@cat $(FLOW_ROOT)/flow/constraints/func.sdc $(FLOW_ROOT)/flow/constraints/flow_scan.sdc > $@.new
	@$(call replace_if_changed,$@)

flow-inputs: $(foreach macro,$(SRAM_MACROS),$(PLATFORM_COPY)/$(macro).lef $(PLATFORM_COPY)/$(macro).lib) $(DONT_USE_FILE) \
             $(FLOW_WORK)/constraints/flow.sdc
	@mkdir -p $(FLOW_WORK)/src $(FLOW_STAMPS)
	@for file in $(RTL_FILES); do \
	  cp $$file $(FLOW_WORK)/src/$$(basename $$file).new; \
	  target=$(FLOW_WORK)/src/$$(basename $$file); \
	  cmp -s $$target.new $$target && rm -f $$target.new || mv $$target.new $$target; \
	done
	@for file in $(FLOW_WORK)/src/*.sv; do \
	  echo " $(RTL_FILES) " | grep -q "/$$(basename $$file) " || rm -f $$file; \
	done
	@sed -n '/^# Synthesis/,/^# Floorplan/p' $(FLOW_CONFIG) | tr -s ' ' > $(FLOW_STAMPS)/synth.new
	@$(call replace_if_changed,$(FLOW_STAMPS)/synth)
	@{ sed -n '/^# Floorplan/,/^# Placement/p' $(FLOW_CONFIG) | tr -s ' '; cat $(addprefix $(FLOW_ROOT)/flow/,dont_use.tcl \
	  scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl); } > $(FLOW_STAMPS)/floorplan.new
	@$(call replace_if_changed,$(FLOW_STAMPS)/floorplan)
	@{ sed -n '/^# Placement/,/^# Clock tree/p' $(FLOW_CONFIG) | tr -s ' '; cat $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl \
	  pins.tcl global_connect.tcl); } > $(FLOW_STAMPS)/place.new
	@$(call replace_if_changed,$(FLOW_STAMPS)/place)
	@{ sed -n '/^# Clock tree and routing/,/^# Power/p' $(FLOW_CONFIG) | tr -s ' '; cat $(addprefix $(FLOW_ROOT)/flow/,clock_structure.tcl \
	  clock_balance.tcl sram_outputs.tcl cts.tcl constraints/func.sdc constraints/flow_scan.sdc); } > $(FLOW_STAMPS)/cts.new
	@$(call replace_if_changed,$(FLOW_STAMPS)/cts)
	@cat $(addprefix $(FLOW_ROOT)/flow/,global_route.tcl antennas.tcl) > $(FLOW_STAMPS)/route.new
	@$(call replace_if_changed,$(FLOW_STAMPS)/route)

# ==================================================================
# Stages
# ==================================================================

synth: flow-inputs
	@if [ $(FLOW_STAMPS)/synth -nt $(FLOW_RESULTS)/1_2_yosys.v ]; then $(ORFS) clean_synth; fi
	$(ORFS) synth
	@grep -A1 "Chip area" $(FLOW_WORK)/reports/sky130hd/cluster_splitter/$(FLOW_VARIANT)/synth_stat.txt

# Hook scripts are no prerequisites of the stock steps: a changed hook
# removes the stage's results so that the stage runs again.
floorplan: synth
	@if [ $(FLOW_STAMPS)/floorplan -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then $(ORFS) clean_floorplan; fi
	$(ORFS) floorplan

ci-flow: floorplan
	@if [ $(FLOW_STAMPS)/place -nt $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb ]; then $(ORFS) clean_place; fi
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place: ci-flow
	$(ORFS) place

cts: place
	@if [ $(FLOW_STAMPS)/cts -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then $(ORFS) clean_cts; fi
	$(ORFS) cts

route: cts
	@if [ $(FLOW_STAMPS)/route -nt $(FLOW_RESULTS)/5_1_grt.odb ]; then $(ORFS) clean_route; fi
	$(ORFS) route

# Final report with extraction, then the merged GDS
final: route
	$(ORFS) finish

# CI stops at global placement, which it runs without timing to keep
# within its time, and judges that database
flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-flow offlist scan-check check-floorplan early \
	  FLOW_VARIANT=ci CHECK_STAGE=3_3_place_gp ORFS_ARGS="GPL_TIMING_DRIVEN=0" \
	  OFFLIST_STAGES="1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_3_place_gp.odb" SCAN_STAGES="3_3_place_gp.odb"

CHECK_STAGE ?= 3_place

# A miss listed in signoff/pending is reported and passes. The same check
# with the floorplan rows taken out of the list must fail on each of them,
# so that a listed miss is seen as one.
check-floorplan:
	CHECK_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_WORK)/check
	@grep -v '^project:floorplan:' $(FLOW_ROOT)/signoff/pending > $(FLOW_WORK)/check/pending_unlisted || true
	@listed=$$(grep -c '^project:floorplan:' $(FLOW_ROOT)/signoff/pending || true); \
	if [ "$$listed" = 0 ]; then \
	    echo "FLOORPLAN CHECK: no listed miss, so no unlisted copy to run"; \
	elif PENDING_FILE=$(FLOW_WORK)/check/pending_unlisted CHECK_DB=$(FLOW_RESULTS)/$(CHECK_STAGE).odb \
	    openroad -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_WORK)/check/unlisted.log 2>&1; then \
	    echo "FLOORPLAN CHECK FAIL: the copy without the listed misses passed"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(FLOW_WORK)/check/unlisted.log)" != "$$listed" ]; then \
	    cat $(FLOW_WORK)/check/unlisted.log; echo "FLOORPLAN CHECK FAIL: the copy without the listed misses did not fail on each of them"; exit 1; \
	else \
	    echo "FLOORPLAN CHECK without the listed misses: $$(grep '^FAIL' $(FLOW_WORK)/check/unlisted.log | tr -s ' '), as expected"; \
	fi

early:
	signoff run signoff/cluster_splitter.toml --early $(FLOW_RESULTS)/$(CHECK_STAGE).odb --out build/flow/early

place-report:
	RESULTS=$(FLOW_RESULTS) STAGE=$(CHECK_STAGE) openroad -exit -no_init $(FLOW_ROOT)/flow/report_timing.tcl \
	  | tee $(FLOW_WORK)/reports/$(CHECK_STAGE)_timing.txt

flow-clean:
	rm -rf $(addprefix $(FLOW_WORK)/,results logs objects reports stamps src)

FORCE:

# Supply feed points for sign-off, from the power grid of this variant
power-sources:
	SOURCES_DB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_OUT=$(FLOW_ROOT)/signoff/power_sources.toml \
	  openroad -exit -no_init $(FLOW_ROOT)/scripts/power_sources.tcl
