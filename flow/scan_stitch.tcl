# ------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 6 take the clk registers, chain 7 the reg_clk registers alone,
# because the approved list has no lockup latch to join two clocks
set core_chains 7
set first_stage_pattern {*.stage1$*}

# ==================================================================
# Clock of each scan register
# ==================================================================

# Follow the clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
}

set registers(clk)     {}
set registers(reg_clk) {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        lappend falling [$inst getName]
    }
    set source [clock_source [$clock_pin getNet]]
    if {$source ni {clk reg_clk}} {
        error "scan stitch: [$inst getName] has no clock from clk or reg_clk"
    }
    lassign [$inst getLocation] x y
    lappend registers($source) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $falling]} {
    error "scan stitch: falling-edge scan registers need their own chain: [lrange $falling 0 9]"
}

# ==================================================================
# Order
# ==================================================================

# One chain runs north up the west half of its strip and back south on
# the east half, so it starts and ends near the scan pins on the south edge
proc serpentine {entries} {
    set entries [lsort -real -index 1 $entries]
    set half    [expr {[llength $entries] / 2}]
    set up      [lsort -real -index 2 [lrange $entries 0 [expr {$half - 1}]]]
    set down    [lsort -real -decreasing -index 2 [lrange $entries $half end]]
    return [concat $up $down]
}

set by_x   [lsort -real -index 1 $registers(clk)]
set count  [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $registers(reg_clk)]

# A chain must not end on a synchronizer's first stage, so the last
# register that is none moves to the end
set ordered {}
foreach chain $chains {
    set chain [lmap entry $chain {lindex $entry 0}]
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && [string match $first_stage_pattern [[lindex $chain $index] getName]]} {
        incr index -1
    }
    if {$index >= 0} {
        set register [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $register]]
    }
    lappend ordered $chain
}

# ==================================================================
# Stitch
# ==================================================================

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $q connect $net
    }
    return [$q getNet]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

# scan_out is tied low in the RTL: the tie cell goes, the chain's last
# register drives the port
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# The swap put every SCE on scan_en. The reg_clk registers take the shift
# enable of their own domain, so that no enable path crosses between the
# asynchronous clocks.
set register_enable [port_net scan_en_reg]
foreach entry $registers(reg_clk) {
    set enable_pin [[lindex $entry 0] findITerm SCE]
    $enable_pin disconnect
    $enable_pin connect $register_enable
}
puts "scan enable: [llength $registers(reg_clk)] reg_clk registers on scan_en_reg"

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lindex $ordered $chain] {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $report "$chain [$inst getName]"
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "scan chain $chain: [llength [lindex $ordered $chain]] registers"
}
close $report
