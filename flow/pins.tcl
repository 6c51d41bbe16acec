# ------------------------------------------------------------------
# pins.tcl : pin sides by interface
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Clusters enter west, seeds north, pieces leave east
set_io_pin_constraint -region left:*   -pin_names [get_ports {cl_*}]
set_io_pin_constraint -region top:*    -pin_names [get_ports {sd_*}]
set_io_pin_constraint -region right:*  -pin_names [get_ports {pc_*}]

# Clocks and resets at the middle of the south edge, under the tree's root;
# the register port to the west of them and scan to the east
set_io_pin_constraint -pin_names [get_ports {clk rst_n reg_clk reg_rst_n}] \
    -region bottom:[expr {$centre - 30}]-[expr {$centre + 30}]
set_io_pin_constraint -pin_names [get_ports {rg_*}] \
    -region bottom:[expr {$centre - 700}]-[expr {$centre - 40}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
    -region bottom:[expr {$centre + 40}]-[expr {$centre + 400}]
