# ------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ==================================================================
# Swap
# ==================================================================

# Each dfXX_N becomes sdfXX_N under the same name, with the same
# connections. SCE joins scan_en, and SCD stays open until the chains are
# stitched after global placement. The stitch then moves the SCE pins of
# the reg_clk registers to scan_en_reg.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} {
        continue
    }
    set scan_name   sky130_fd_sc_hd__s$base
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL" || $scan_name in $::env(DONT_USE_CELLS)} {
        error "[$inst getName] ($master_name) has no approved scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops replaced"

# ==================================================================
# Check
# ==================================================================

# No plain flip-flop or latch may remain; clock gates are allowed
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|dl[rx]|edf|sedf)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] non-scan registers remain: [lrange $plain 0 9]"
}
