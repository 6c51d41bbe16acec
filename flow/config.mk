# ------------------------------------------------------------------
# config.mk : ORFS design configuration of cluster_splitter
# ------------------------------------------------------------------

export FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR   := $(abspath $(FLOW_DIR)/..)
export PLATFORM_COPY := $(PROJECT_DIR)/build/platform

export DESIGN_NAME                      = cluster_splitter
export DESIGN_NICKNAME                  = cluster_splitter
export PLATFORM                         = sky130hd

# ==================================================================
# Libraries and macros
# ==================================================================

SC_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_COPY)/$(macro).lib)

# Run-time copies: LEFs with antenna gate area, Liberty without the 0.04 ns pin slew limit
export ADDITIONAL_LEFS                  = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_COPY)/$(macro).lef)
export ADDITIONAL_LIBS                  = $(SRAM_LIBS)
export ADDITIONAL_GDS                   = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Typical for the ECO's repair rounds (flow/eco.mk)
export TYPICAL_LIB_FILES                = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

# Synthesis maps against the slow corner; the platform would give it typical
override LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export LIB_FILES

export CORNERS                          = slow fast
export SLOW_LIB_FILES                   = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES                   = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export RCX_RULES                        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Approved cell list; the platform appends its own exclusions
DONT_USE_FILE ?= $(WORK_HOME)/dont_use_cells.txt
export DONT_USE_CELLS                   = $(file < $(DONT_USE_FILE))

# ==================================================================
# Synthesis
# ==================================================================

export VERILOG_FILES                    = $(sort $(wildcard $(WORK_HOME)/src/*.sv))
# The flow reads func.sdc followed by its own flow_scan.sdc (flow.mk)
export SDC_FILE                         = $(WORK_HOME)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND               = slang
export ABC_CLOCK_PERIOD_IN_PS           = 12475
export ABC_AREA                         = 1
export SYNTH_ARGS                       = -noabc

# The platform's adder map builds fa/ha cells whatever the dont-use list says
export ADDER_MAP_FILE                   =

# ==================================================================
# Floorplan
# ==================================================================

# Core 2734.24 x 1822.40 um (3:2, 5,944 sites by 670 rows) at 45% starting
# utilization of the frozen one-engine netlist: about 293,000 um2 of cells
# after the scan swap, 52,000 um2 of taps and 1,897,943 um2 of SRAM in
# 4,982,880 um2. With the 10 um margins the die is 5,079,666 um2.
export DIE_AREA                         = 0 0 2754.48 1844.16
export CORE_AREA                        = 10.12 10.88 2744.36 1833.28
export PLACE_SITE                       = unithd
export MIN_ROUTING_LAYER                = met1
export MAX_ROUTING_LAYER                = met4
export MIN_CLK_ROUTING_LAYER            = met3

export MACRO_PLACEMENT_TCL              = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO                 = 10 10
export TAPCELL_TCL                      = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                          = $(FLOW_DIR)/pdn.tcl

export PRE_FLOORPLAN_TCL                = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL               = $(FLOW_DIR)/scan_swap.tcl
export PRE_MACRO_PLACE_TCL              = $(FLOW_DIR)/dont_use.tcl
export PRE_TAPCELL_TCL                  = $(FLOW_DIR)/dont_use.tcl
export PRE_PDN_TCL                      = $(FLOW_DIR)/dont_use.tcl

# ==================================================================
# Placement
# ==================================================================

# The engine's residual array packed to the 0.50 target and overflowed
# global routing once the tree was in; the core has room to spread it
export PLACE_DENSITY                    = 0.35

# Routability-driven placement cleared run r25's global-route overflow in
# run r26, but spread the seed queue as far as the east edge: the wires grew
# by half and the output unit gate enable missed by 9.1 ns after global
# routing
export GPL_ROUTABILITY_DRIVEN           = 0

# Every repair_design aims 20% inside the slew and capacitance limits:
# it works on estimated parasitics, and run r06's extracted design had
# 1,331 pins over the 1.0 ns transition at ss
export SLEW_MARGIN                      = 20
export CAP_MARGIN                       = 20
export GPL_TIMING_DRIVEN                = 1
export IO_PLACER_H                      = met3
export IO_PLACER_V                      = met2
export PLACE_PINS_ARGS                  = -min_distance 4 -min_distance_in_tracks -corner_avoidance 20

export PRE_GLOBAL_PLACE_SKIP_IO_TCL     = $(FLOW_DIR)/dont_use.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL             = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL             = $(FLOW_DIR)/dont_use.tcl
export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/global_connect.tcl
export PRE_RESIZE_TCL                   = $(FLOW_DIR)/dont_use.tcl
export POST_RESIZE_TCL                  = $(FLOW_DIR)/global_connect.tcl
export PRE_DETAIL_PLACE_TCL             = $(FLOW_DIR)/dont_use.tcl
export POST_DETAIL_PLACE_TCL            = $(FLOW_DIR)/global_connect.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# ==================================================================
# Clock tree and routing
# ==================================================================

export HOLD_SLACK_MARGIN                = 0.05
export SETUP_SLACK_MARGIN               = 0.0
export SKIP_CTS_REPAIR_TIMING           = 1

# Every net is balanced on its own; clock_balance.tcl then trims what the
# equal gate levels of clock_structure.tcl leave. The level stand-ins are
# clkbuf_4, which must stay off the tree builder's list.
export CTS_ARGS                         = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -distance_between_buffers 300 \
                                          -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
export FLOW_SDC                         = $(WORK_HOME)/constraints/flow.sdc
export PRE_CTS_TCL                      = $(FLOW_DIR)/clock_structure.tcl
export POST_CTS_TCL                     = $(FLOW_DIR)/cts.tcl
export PRE_GLOBAL_ROUTE_TCL             = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL            = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL             = $(FLOW_DIR)/dont_use.tcl
export PRE_FILLCELL_TCL                 = $(FLOW_DIR)/dont_use.tcl
export PRE_FINAL_REPORT_TCL             = $(FLOW_DIR)/dont_use.tcl

# ==================================================================
# Power
# ==================================================================

export PWR_NETS_VOLTAGES                = VDD 1.6
export GND_NETS_VOLTAGES                = VSS 0.0
