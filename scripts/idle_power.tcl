# ------------------------------------------------------------------
# idle_power.tcl : netlist for simulation and power from activity
# ------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] ..]]
set database $::env(POWER_DB)

read_db $database
set block [ord::get_db_block]

# ==================================================================
# Netlist for simulation
# ==================================================================

# Taps, decaps and fillers have no signal pin and no model, so they
# are left out of the simulated netlist
if {$::env(POWER_STEP) eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "netlist: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out"
    exit 0
}

# ==================================================================
# Libraries, constraints and parasitics
# ==================================================================

set corner $::env(POWER_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $root/build/platform/$macro.lib
}

read_sdc $root/flow/constraints/func.sdc

# Clocks are propagated first: the placement estimate leaves clock nets
# without wires while the clocks are ideal
set_propagated_clock [all_clocks]

set spef $::env(POWER_SPEF)
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ==================================================================
# Activity
# ==================================================================

read_saif -scope cluster_splitter_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).unannotated

# ==================================================================
# Power
# ==================================================================

report_power > $::env(POWER_REPORT).power

set scene  [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set result [open $::env(POWER_REPORT) w]
foreach group $groups {internal switching leakage total} [sta::design_power $scene] {
    puts $result [format "group %-14s %.6e %.6e %.6e %.6e" $group $internal $switching $leakage $total]
}

# SRAM macros are taken out instance by instance, whatever group
# OpenSTA puts them in
set macros 0
set macro_power 0.0
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        incr macros
        set macro_power [expr {$macro_power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
}
puts $result [format "macros %d %.6e" $macros $macro_power]
close $result
puts "power: $::env(POWER_REPORT)"
