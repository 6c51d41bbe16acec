# ------------------------------------------------------------------
# clock_balance.tcl : delay chains that balance the gated branches
# ------------------------------------------------------------------

# The tree builder balances each clock net on its own but not the levels
# of gating against each other: flip-flops behind a bank gate see about
# 1 ns more latency than those behind a unit gate alone, and 2 ns more
# than the SRAM clock pins at the root. Walking the tree from the port,
# every branch that is early against its siblings gets a chain of clock
# buffers at its input, so that every sink of a net meets the latest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set balance_cell      sky130_fd_sc_hd__clkbuf_8
set balance_tolerance 0.08
set balance_passes    3
set ::balance_count   0
set ::balance_cell    $balance_cell
set ::balance_tolerance $balance_tolerance

# ==================================================================
# Tree traversal
# ==================================================================

proc sink_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlygate|s?dlclkp)} $master]
}

# Latest arrival at any register or SRAM clock pin below an input pin
proc latest_below {iterm} {
    set key [sink_pin $iterm]
    if {[info exists ::latest($key)]} {
        return $::latest($key)
    }
    set inst [$iterm getInst]
    set latest -1e9
    if {[is_tree_cell $inst]} {
        set net [clock_output $inst]
        if {$net ne ""} {
            foreach load [clock_loads $net] {
                set latest [expr {max($latest, [latest_below $load])}]
            }
        }
    } else {
        set arrival [get_property [get_pins $key] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set latest $arrival
        }
    }
    set ::latest($key) $latest
    return $latest
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [[$iterm getMTerm] getName]
            if {[is_tree_cell [$iterm getInst]] && $pin ni {A CLK}} {
                continue
            }
            lappend loads $iterm
        }
    }
    return $loads
}

# ==================================================================
# Chains
# ==================================================================

proc insert_chain {net loads count} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sum_x / double([llength $loads]) / $dbu}]
    set y [expr {$sum_y / double([llength $loads]) / $dbu}]
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [sink_pin $iterm]]
    }
    for {set step 0} {$step < $count} {incr step} {
        set name "clock_balance_$::balance_count"
        incr ::balance_count
        insert_buffer -buffer_cell $::balance_cell -net [get_nets [[[lindex $loads 0] getNet] getName]] \
            -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
}

# Top-down from the port: a load whose latest register is early against the
# clock's latest gets a chain, and its own loads then count with the
# delay already added above them.
proc balance_net {net target cell_delay} {
    set chains {}
    foreach load [clock_loads $net] {
        set below [latest_below $load]
        set count 0
        if {$below > -1e8 && $target - $below > $::balance_tolerance} {
            set count [expr {int(floor(($target - $below) / $cell_delay))}]
        }
        if {$count > 0} {
            lappend chains [list $load $count]
        }
        if {[is_tree_cell [$load getInst]]} {
            set next [clock_output [$load getInst]]
            if {$next ne ""} {
                lappend ::pending [list $next [expr {$target - $count * $cell_delay}]]
            }
        }
    }
    foreach chain $chains {
        lassign $chain load count
        insert_chain $net [list $load] $count
    }
}

# ==================================================================
# Port buffers
# ==================================================================

# The tree's root buffer sits at the centre of its sinks, so the port's
# driver would see the whole trunk. A clock buffer at each clock port
# takes that load.
foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 5.0}]
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend pins [get_pins [sink_pin $iterm]]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $port] -load_pins $pins \
        -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}

# ==================================================================
# Passes
# ==================================================================

# One clock buffer driving the next at the slow corner takes about
# 0.2 ns; the larger figure keeps each chain short of its target, and
# the next pass adds what is missing.
set cell_delay 0.22
set_propagated_clock [all_clocks]

for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    array unset ::latest
    set before $::balance_count
    foreach port {clk reg_clk} {
        # Every arrival is read before the first chain goes in
        set buffer [[lindex [clock_loads [$block findNet $port]] 0] getInst]
        set net [clock_output $buffer]
        set target -1e9
        foreach load [clock_loads $net] {
            set target [expr {max($target, [latest_below $load])}]
        }
        set ::pending [list [list $net $target]]
        while {[llength $::pending] > 0} {
            lassign [lindex $::pending 0] net target
            set ::pending [lrange $::pending 1 end]
            balance_net $net $target $cell_delay
        }
    }
    puts "clock balance pass $pass: [expr {$::balance_count - $before}] buffers"
    if {$::balance_count == $before} {
        break
    }
}

estimate_parasitics -placement
detailed_placement
