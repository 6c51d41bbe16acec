# ------------------------------------------------------------------
# scan_chain_trace.tcl : chains from the database, netlist for simulation
# ------------------------------------------------------------------

set database $::env(SCAN_DB)
set work     $::env(SCAN_WORK)
set broken   [expr {[info exists ::env(SCAN_BROKEN)] ? $::env(SCAN_BROKEN) : ""}]
set chains   8

read_db $database
set block [ord::get_db_block]
set problems 0

proc problem {text} {
    puts "TRACE PROBLEM $text"
    incr ::problems
}

# ==================================================================
# Cell classes
# ==================================================================

proc is_scan_register {inst} {
    return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

# Parity of a buffer or inverter, or -1 for any other cell
proc repeater_parity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]} {
        return 0
    }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
        return 1
    }
    return -1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Written names drop the database's escapes, and a name with any other
# character than a letter, digit, _ or $ becomes an escaped identifier
proc verilog_name {name} {
    set plain [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
        return $plain
    }
    return "\\$plain "
}

# ==================================================================
# Sinks of a net
# ==================================================================

# Scan data pins and scan outputs that a net reaches through buffers
# and inverters, each with the parity of the inverters passed
proc scan_sinks {net} {
    set sinks {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[is_scan_register $inst]} {
                if {$pin eq "SCD"} {
                    lappend sinks [list register $inst $parity]
                }
                continue
            }
            set step [repeater_parity $inst]
            if {$step >= 0} {
                lappend queue [list [output_net $inst] [expr {$parity ^ $step}]]
            }
        }
    }
    return $sinks
}

# Port behind a net through buffers, inverters and clock gates, with the
# parity of the inverters passed; any other driver ends the search
proc net_source {net} {
    set parity 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $parity]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set step [repeater_parity $driver]
        if {$step >= 0} {
            set parity [expr {$parity ^ $step}]
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp_[0-9]+$} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list "" $parity]
}

# ==================================================================
# Broken enable
# ==================================================================

# The broken enable moves the SCE pin of the first register of chain 7 to
# scan_en, and the check of that chain must then fail
if {$broken eq "enable"} {
    set first_sink [lindex [scan_sinks [[$block findBTerm "scan_in\[7\]"] getNet]] 0]
    lassign $first_sink kind target parity
    if {$kind ne "register"} {
        puts "TRACE ERROR chain 7 reaches no register for a broken enable"
        exit 2
    }
    set enable_pin [$target findITerm SCE]
    $enable_pin disconnect
    $enable_pin connect [[$block findBTerm scan_en] getNet]
    puts "TRACE BROKEN enable on chain 7 at position 1 ([string map {\\ ""} [$target getName]])"
}

# ==================================================================
# Netlist
# ==================================================================

# Taps, fillers and decaps have no signal pin and no use in simulation
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
set netlist $work/cluster_splitter.v
write_verilog -remove_cells $physical $netlist

# ==================================================================
# Scan registers
# ==================================================================

set registers {}
set plain     {}
foreach inst [$block getInsts] {
    if {[regexp {__(df|dl[rx]|edf)[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
    if {![is_scan_register $inst]} {
        continue
    }
    dict set registers [$inst getName] $inst
}
if {[llength $plain]} {
    problem "[llength $plain] registers have no scan input: [lrange $plain 0 9]"
}
puts "TRACE scan registers [dict size $registers]"

# ==================================================================
# Chains
# ==================================================================

# Every link must reach exactly one next register or scan_out[chain],
# without inversion, and every register must take the shift enable of its
# chain's clock domain at SCE
set owner {}
set order [open $work/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        problem "chain $chain scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net       [$port getNet]
    set from      "scan_in\[$chain\]"
    set length    0
    set clocks    {}
    set last      ""
    set complete  0
    set enable    [expr {$chain == $chains - 1 ? "scan_en_reg" : "scan_en"}]
    set unshifted {}
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            problem "chain $chain $from reaches [llength $sinks] scan sinks: [lrange $sinks 0 3]"
            break
        }
        lassign [lindex $sinks 0] kind target parity
        if {$parity} {
            problem "chain $chain inverts between $from and the next scan sink"
        }
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                problem "chain $chain ends on port $target"
            } else {
                set complete 1
            }
            break
        }

        set name [$target getName]
        if {[dict exists $owner $name]} {
            problem "chain $chain reaches $name, already on chain [dict get $owner $name]"
            break
        }
        dict set owner $name $chain
        incr length
        puts $order "$chain $length $name"

        lassign [net_source [[$target findITerm SCE] getNet]] source parity
        if {$source ne $enable || $parity} {
            lappend unshifted $name
        }

        set clock_pin [$target findITerm CLK]
        if {$clock_pin eq "NULL"} {
            dict incr clocks falling
        } else {
            lassign [net_source [$clock_pin getNet]] clock parity
            dict incr clocks [expr {$parity ? "~$clock" : $clock}]
        }

        set last $target
        set from $name
        set net  [[$target findITerm Q] getNet]
    }

    if {[llength $unshifted]} {
        problem "chain $chain SCE from elsewhere than $enable on [llength $unshifted] registers:\
            [lrange $unshifted 0 9]"
    }
    set wanted [expr {$chain == $chains - 1 ? "reg_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $wanted]} {
        problem "chain $chain clocks $clocks, expected $wanted alone"
    }
    if {$last ne "" && [string match {*.stage1$*} [$last getName]]} {
        puts "TRACE NOTE chain $chain ends on a synchronizer's first stage ([$last getName])"
    }
    set clock_names [join [dict keys $clocks] +]
    puts "TRACE chain $chain clock [expr {$clock_names eq "" ? "none" : $clock_names}] registers $length\
        [expr {$complete ? "complete" : "incomplete"}]"
}
close $order

set missing {}
foreach name [dict keys $registers] {
    if {![dict exists $owner $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    problem "[llength $missing] scan registers are on no chain: [lrange $missing 0 9]"
}
puts "TRACE chained [dict size $owner] of [dict size $registers]"

# ==================================================================
# Bench include
# ==================================================================

set lengths [lrepeat $chains 0]
set names   {}
set handle  [open $work/chains.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line " "] chain position name
    lset lengths $chain $position
    lappend names $name
}
close $handle

# Positions are flattened chain by chain, each from scan_in to scan_out
set include [open $work/scan_shift_chains.svh w]
puts $include "// Written by scripts/scan_chain_trace.tcl from $database"
puts $include ""
puts $include "localparam int REGISTER_COUNT = [llength $names];"
puts $include "localparam int LONGEST_CHAIN  = [tcl::mathfunc::max {*}$lengths];"
puts $include ""
puts $include "function automatic int chain_length(input int chain);"
puts $include "    case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $include "        $chain: return [lindex $lengths $chain];"
}
puts $include "        default: return 0;"
puts $include "    endcase"
puts $include "endfunction"
puts $include ""
puts $include "wire \[REGISTER_COUNT-1:0\] chain_state;"
set index 0
foreach name $names {
    puts $include "assign chain_state\[$index\] = dut.[verilog_name $name].Q;"
    incr index
}
close $include

# ==================================================================
# Broken copy
# ==================================================================

# Range of the SCD connection of one instance in the netlist text
proc scd_range {text name} {
    set start [string first " [verilog_name $name] (" $text]
    if {$start < 0} {
        error "instance $name not found in the netlist"
    }
    set first [expr {[string first ".SCD(" $text $start] + 5}]
    set last  [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

# The broken copy either puts two neighbours of chain 3 in the other order
# (swap) or ties the scan input of one register low (cut), and the bench
# must then fail on that chain
if {$broken ne "" && $broken ne "enable"} {
    set chain 3
    set members {}
    set handle [open $work/chains.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line " "] member_chain position name
        if {$member_chain == $chain} {
            lappend members $name
        }
    }
    close $handle
    if {[llength $members] < 4} {
        puts "TRACE ERROR chain $chain is too short for a broken copy"
        exit 2
    }
    set middle [expr {[llength $members] / 2}]
    set first  [lindex $members $middle]
    set second [lindex $members $middle+1]
    set after  [lindex $members $middle+2]

    set handle [open $netlist]
    set text   [read $handle]
    close $handle
    foreach name [list $first $second $after] {
        set scan_input($name) [string range $text {*}[scd_range $text $name]]
    }

    switch -- $broken {
        swap {
            # first, second, after becomes second, first, after
            set edits [list $second $scan_input($first) \
                            $first  $scan_input($after) \
                            $after  $scan_input($second)]
        }
        cut {
            set edits [list $second "1'b0"]
        }
        default {
            puts "TRACE ERROR unknown broken copy '$broken'"
            exit 2
        }
    }
    foreach {name connection} $edits {
        set text [string replace $text {*}[scd_range $text $name] $connection]
    }
    set handle [open $netlist w]
    puts -nonewline $handle $text
    close $handle
    puts "TRACE BROKEN $broken on chain $chain at positions [expr {$middle + 1}] and [expr {$middle + 2}]\
        ([string map {\\ ""} $first], [string map {\\ ""} $second])"
}

exit [expr {$problems ? 1 : 0}]
