# ------------------------------------------------------------------
# clock_balance.tcl : delay chains that balance the gated branches
# ------------------------------------------------------------------

# The tree builder balances each clock net on its own but not one net
# against another, so a register behind a small bank gate sees up to
# 0.5 ns less latency than one behind the 532-register copy gate. Walking
# the tree from the port, every branch that is early against the clock's
# latest register gets a chain of delay cells and clock buffers at its
# input.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Stage delays at the slow corner at light load, from the Liberty tables,
# so that a chain falls short rather than over and the next pass adds the
# rest. Counted low, chains overshot, and the latest branch then raised
# every other branch's target in the next pass.
set ::coarse_cell    sky130_fd_sc_hd__clkdlybuf4s50_2
set ::coarse_delay   0.95
set ::fine_cell      sky130_fd_sc_hd__clkbuf_2
set ::fine_delay     0.23
set ::last_cell      sky130_fd_sc_hd__clkbuf_8
set ::last_delay     0.27
set ::balance_tolerance 0.08
set ::balance_count     0
set balance_passes      3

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

# Latest arrival at any register below an input pin. The SRAM branches,
# behind the clkbuf_8 beside each macro clock pin, are balanced apart (see
# SRAM branches), so that a macro pin or the select register beside it
# never sets the target of the registers around it.
proc latest_below {iterm} {
    set key [sink_pin $iterm]
    if {[info exists ::latest($key)]} {
        return $::latest($key)
    }
    set inst [$iterm getInst]
    set latest -1e9
    if {[string match clock_sram_* [$inst getName]]} {
        set latest -1e9
    } elseif {[is_tree_cell $inst]} {
        set net [clock_output $inst]
        if {$net ne ""} {
            foreach load [clock_loads $net] {
                if {![[$load getInst] isBlock]} {
                    set latest [expr {max($latest, [latest_below $load])}]
                }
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

# The chain sits at the centroid of its load pins, which for an SRAM clock
# pin is the pin and not the macro's origin
proc insert_chain {loads cells} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sum_x / double([llength $loads]) / $dbu}]
    set y [expr {$sum_y / double([llength $loads]) / $dbu}]
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [sink_pin $iterm]]
    }
    foreach cell $cells {
        set name "clock_balance_$::balance_count"
        incr ::balance_count
        insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $loads 0] getNet] getName]] \
            -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
}

# Delay cells for the bulk of a chain and small clock buffers for the
# rest, counted short of the deficit. A chain that drives more than one
# pin, or an SRAM clock pin, ends on a clkbuf_8, so that its last stage
# meets the clock slew limit.
proc chain_cells {deficit strong} {
    set cells {}
    set rest $deficit
    if {$strong} {
        if {$rest < $::last_delay} {
            return [list {} 0.0]
        }
        set rest [expr {$rest - $::last_delay}]
    }
    set coarse [expr {int(floor($rest / $::coarse_delay))}]
    set rest [expr {$rest - $coarse * $::coarse_delay}]
    set fine [expr {int(floor($rest / $::fine_delay))}]
    for {set i 0} {$i < $coarse} {incr i} {
        lappend cells $::coarse_cell
    }
    for {set i 0} {$i < $fine} {incr i} {
        lappend cells $::fine_cell
    }
    set added [expr {$coarse * $::coarse_delay + $fine * $::fine_delay}]
    if {$strong} {
        lappend cells $::last_cell
        set added [expr {$added + $::last_delay}]
    }
    return [list $cells $added]
}

# SRAM clock pins are left out here and balanced after the registers
# (SRAM branches, below).
#
# Top-down from the port: a load whose latest register is early against the
# clock's latest gets a chain, and its own loads then count with the
# delay already added above them. Behind a unit or bank gate the chain
# goes after the gate, so that it stops with the gate. The port gates keep
# theirs in front, because their enables come from the ports.
proc is_port_gate {inst} {
    return [regexp {u_gate_(port|input|events)\.} [$inst getName]]
}

proc balance_loads {loads target} {
    set chains {}
    set sram_chains [dict create]
    foreach load $loads {
        set inst  [$load getInst]
        set below [latest_below $load]
        set added 0.0
        if {$below > -1e8 && ![$inst isBlock] && $target - $below > $::balance_tolerance} {
            set behind_gate [expr {[string match *dlclkp* [[$inst getMaster] getName]] && ![is_port_gate $inst]}]
            set chain_loads [expr {$behind_gate ? [clock_loads [clock_output $inst]] : [list $load]}]
            set strong [expr {[$inst isBlock] || [llength $chain_loads] > 1}]
            lassign [chain_cells [expr {$target - $below}] $strong] cells added
            if {[llength $cells] == 0} {
            } elseif {[$inst isBlock]} {
                dict lappend sram_chains [list [$inst getName] $cells] $load
            } else {
                lappend chains [list $chain_loads $cells]
            }
        }
        if {[is_tree_cell $inst] && ![string match clock_sram_* [$inst getName]]} {
            set next [clock_output $inst]
            if {$next ne ""} {
                lappend ::pending [list [clock_loads $next] [expr {$target - $added}]]
            }
        }
    }
    dict for {key loads} $sram_chains {
        lappend chains [list $loads [lindex $key 1]]
    }
    foreach chain $chains {
        lassign $chain chain_loads cells
        insert_chain $chain_loads $cells
    }
}

# ==================================================================
# Leaf split
# ==================================================================

# The tree builder stops at about 15 registers a leaf whatever their
# spread, and the matcher's entry registers lie across 1 mm, so such a
# leaf reached 0.32 ns of clock slew at ss. A leaf over 0.20 ns at ss
# (about 0.12 ns at tt) is split into groups of at most five registers,
# each behind a clkbuf_8 at its centroid.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Halves along the longer side until a group holds at most five registers
# within 150 um (width plus height)
proc leaf_groups {registers} {
    set xs [lmap entry $registers {lindex $entry 0}]
    set ys [lmap entry $registers {lindex $entry 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $registers] <= 5 && $width + $height <= 150 * $dbu} {
        return [list $registers]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $registers]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]]] [leaf_groups [lrange $sorted $half end]]]
}

set split_count 0
foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|s?dlclkp)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [clock_output $inst]
    if {$net eq ""} {
        continue
    }
    set registers {}
    set worst 0.0
    foreach iterm [clock_loads $net] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [is_tree_cell [$iterm getInst]]} {
            continue
        }
        set slew [get_property [get_pins [sink_pin $iterm]] slew_max_rise]
        set worst [expr {max($worst, $slew)}]
        set box [$iterm getBBox]
        lappend registers [list [$box xMin] [$box yMin] $iterm]
    }
    if {[llength $registers] < 2 || $worst <= 0.20} {
        continue
    }
    foreach group [leaf_groups $registers] {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] \
            -load_pins [lmap entry $group {get_pins [sink_pin [lindex $entry 2]]}] \
            -location [list $x $y] -buffer_name clock_leaf_$split_count -net_name clock_leaf_${split_count}_net
        incr split_count
    }
}
puts "clock leaf split: $split_count buffers"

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

set_propagated_clock [all_clocks]

for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    array unset ::latest
    set before $::balance_count
    foreach port {clk reg_clk} {
        # Every arrival is read before the first chain goes in
        set buffer [[lindex [clock_loads [$block findNet $port]] 0] getInst]
        set loads [clock_loads [clock_output $buffer]]
        set target -1e9
        foreach load $loads {
            set target [expr {max($target, [latest_below $load])}]
        }
        set ::pending [list [list $loads $target]]
        while {[llength $::pending] > 0} {
            lassign [lindex $::pending 0] loads target
            set ::pending [lrange $::pending 1 end]
            balance_loads $loads $target
        }
    }
    puts "clock balance pass $pass: [expr {$::balance_count - $before}] buffers"
    if {$::balance_count == $before} {
        break
    }
}

# ==================================================================
# SRAM branches
# ==================================================================

# Each SRAM clock pin sits behind its own port gate and a clkbuf_8 beside
# the pin (clock_structure.tcl), which also clocks the port's register of
# the last select, without the subtree and chains of a
# register branch, so it comes early. A chain between the gate and the
# clkbuf_8 brings it to the registers' mean late arrival: the pin then
# lies inside the registers' spread, and the chain stops with the gate
# (run r08's chains in front of the pins ran at idle). The mean, not the
# latest, since the read data leaves the macro on the falling edge and
# loses what the pin gains in lateness.
proc sram_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_sram_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock balance: no register arrival on $clock"
    }
    return [expr {$sum / $count}]
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set target [register_mean clk]
    set before $::balance_count
    foreach driver [sram_drivers] {
        set output [clock_output $driver]
        set pin ""
        foreach load [clock_loads $output] {
            if {[[$load getInst] isBlock]} { set pin $load }
        }
        if {$pin eq ""} {
            error "clock balance: [$driver getName] drives no macro clock pin"
        }
        set arrival [get_property [get_pins [sink_pin $pin]] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock balance: no arrival at [sink_pin $pin]"
        }
        if {$target - $arrival <= $::balance_tolerance} continue
        lassign [chain_cells [expr {$target - $arrival}] 0] cells added
        if {[llength $cells] > 0} {
            insert_chain [list [$driver findITerm A]] $cells
        }
    }
    puts [format "clock balance SRAM pass %d: register mean %.3f ns, %d buffers" \
        $pass $target [expr {$::balance_count - $before}]]
    if {$::balance_count == $before} {
        break
    }
}

estimate_parasitics -placement
detailed_placement
