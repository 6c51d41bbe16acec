# ------------------------------------------------------------------
# clock_trim.tcl : post-route trim of the core clock tree's chains
# ------------------------------------------------------------------

# The tree stage balances the branches with delay chains against wires
# estimated from the placement; the routed wires differ, most where the
# router takes a clock net round a channel. This script reads a routed
# database with its extracted slow-corner parasitics and plans, for the
# registers of clk, the fewest chain changes that bring every register's
# late arrival into one window, and then moves each SRAM clock pin of clk
# to the registers' mean late arrival:
#
#   bypass INST          a chain stage on the way to late registers is
#                        taken out (its loads move to its input net)
#   insert PIN K         K clkbuf_2 stages go in front of the input PIN of
#                        a tree cell or register whose registers are all
#                        early
#
# A change applies to a whole subtree, and one is planned only where every
# register below it lands inside the window. An SRAM clock pin changes
# only behind its own port gate: stages go in front of the clkbuf_8 that
# drives it, or balancing stages between the gate and that clkbuf_8 come
# out (clock_structure.tcl, clock_balance.tcl). The ECO round applies the
# plan ahead of its repair (flow/eco.tcl), and the next round plans again
# from the rerouted result.
#
# Environment: TRIM_DB, TRIM_SPEF, TRIM_PLAN (written), TRIM_REPORT.

set root   [file normalize [file join [file dirname [info script]] ..]]
set clock  clk
# Sign-off's limit is 0.6 ns; the window leaves room for the rerouted
# nets of the changes and for the fast corner
set window 0.50
# The gates near the root keep their clock while the registers move, and
# the port budgets count from the registers' mean arrival, so a plan may
# raise the mean by this much at most (a plan on run r13 that raised it by
# 1.04 ns cost the port gate enables about 1 ns of setup)
set max_rise 0.20
set stage_cell sky130_fd_sc_hd__clkbuf_2

proc give_up {message} {
    puts "CLOCK TRIM FAIL: $message"
    exit 1
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $root/build/platform/$macro.lib
}
read_db $::env(TRIM_DB)
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TRIM_SPEF)
sta::find_timing_cmd 1

# ==================================================================
# Tree
# ==================================================================

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        give_up "no arrival at [get_full_name $pin]"
    }
    return $time
}

# The clock input of a tree cell
proc tree_input {inst} {
    foreach name {A CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin] == 1} { return $pin }
    }
    give_up "no clock input on [get_full_name $inst]"
}

# Each register pin's path of tree cells, root first. A node is named by
# its input pin; the register pin is the last node.
set sinks [dict create]
set parent [dict create]
set node_arrival [dict create]
# The register of the last select beside each SRAM clock pin shares the
# pin's clkbuf_8 and moves with the pin
proc behind_sram_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    return [expr {[llength $driver] == 1 && [string match clock_sram_* [get_name [get_cells -of_objects $driver]]]}]
}

foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[behind_sram_driver $pin]} continue
    set name [get_full_name $pin]
    dict set sinks $name [arrival $pin]
    dict set node_arrival $name [arrival $pin]
    set node $name
    set current $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        set input [tree_input $inst]
        set input_name [get_full_name $input]
        if {[dict exists $parent $node]} break
        dict set parent $node $input_name
        if {[dict exists $node_arrival $input_name]} break
        dict set node_arrival $input_name [arrival $input]
        set node $input_name
        set current $input
    }
}
if {[dict size $sinks] == 0} {
    give_up "no register clocked by $clock"
}

# Subtree ranges: earliest and latest register below each node
set low [dict create]
set high [dict create]
set below [dict create]
dict for {sink time} $sinks {
    set node $sink
    while {1} {
        if {![dict exists $low $node] || $time < [dict get $low $node]} { dict set low $node $time }
        if {![dict exists $high $node] || $time > [dict get $high $node]} { dict set high $node $time }
        dict lappend below $node $sink
        if {![dict exists $parent $node]} break
        set node [dict get $parent $node]
    }
}
set children [dict create]
dict for {node up} $parent { dict lappend children $up $node }

# SRAM clock pins: each one's path of tree cells from the pin up to the
# clock port, nearest first, and how many of those nodes lie behind its
# port gate. A node is named by its input pin.
set sram_pins [dict create]
set sram_paths [dict create]
set sram_behind [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set name [get_full_name $pin]
    dict set sram_pins $name [arrival $pin]
    set path {}
    set behind ""
    set current $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        set input [tree_input $inst]
        if {$behind eq "" && [string match *dlclkp* [get_property $inst ref_name]]} {
            set behind [llength $path]
        }
        lappend path [get_full_name $input]
        dict set node_arrival [get_full_name $input] [arrival $input]
        set current $input
    }
    if {$behind eq "" || $behind < 1} {
        give_up "SRAM clock pin $name has no port gate with a driver behind it"
    }
    dict set sram_paths $name $path
    dict set sram_behind $name $behind
}

# A node behind a clock gate stops with it; stages put in anywhere else
# run at idle too
set gated [dict create]
proc mark_gated {node state} {
    dict set ::gated $node $state
    set is_gate [string match *dlclkp* [get_property [get_cells -of_objects [get_pins $node]] ref_name]]
    if {[dict exists $::children $node]} {
        foreach child [dict get $::children $node] { mark_gated $child [expr {$state || $is_gate}] }
    }
}
set roots {}
foreach node [dict keys $below] {
    if {![dict exists $parent $node]} { lappend roots $node }
}
set late_order [lsort -stride 2 -index 1 -real -decreasing $sinks]
foreach node $roots { mark_gated $node 0 }

# A chain stage that may be taken out: a balancing or trim cell with one
# load
proc stage_delay {node} {
    set inst [get_cells -of_objects [get_pins $node]]
    set name [get_name $inst]
    if {![string match clock_balance_* $name] && ![string match clock_trim_* $name]} { return "" }
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    if {[llength $loads] != 1} { return "" }
    # A stage that drives a macro pin carries its load
    if {[[[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getMaster] isBlock]} { return "" }
    return [expr {[arrival [lindex $loads 0]] - [dict get $::node_arrival $node]}]
}

# One inserted clkbuf_2 in front of a single pin: the median input to load
# pin delay of the balancing clkbuf_2 stages already in the tree
set stage_delays {}
dict for {node time} $node_arrival {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $node]]]
    if {[string match clock_balance_* [$inst getName]] && [[$inst getMaster] getName] eq $stage_cell} {
        set delay [stage_delay $node]
        if {$delay ne ""} { lappend stage_delays $delay }
    }
}
if {[llength $stage_delays] < 5} {
    set insert_delay 0.25
    puts "clock trim: [llength $stage_delays] clkbuf_2 stages to measure, 0.25 ns taken"
} else {
    set insert_delay [lindex [lsort -real $stage_delays] [expr {[llength $stage_delays] / 2}]]
}

set times [dict values $sinks]
set first [tcl::mathfunc::min {*}$times]
set last  [tcl::mathfunc::max {*}$times]
puts [format "clock trim: %d registers, late arrivals %.3f to %.3f ns (spread %.3f) at ss, %d tree nodes, clkbuf_2 stage %.3f ns" \
    [dict size $sinks] $first $last [expr {$last - $first}] [dict size $parent] $insert_delay]

# ==================================================================
# Plan for one window top
# ==================================================================

# Late registers: from the latest down, the stage nearest the root on the
# register's path whose removal leaves its whole subtree inside the window
proc plan_late {top shift} {
    upvar $shift moved
    set bypass {}
    foreach {sink time} $::late_order {
        if {$time - [dict get $moved $sink] <= $top} continue
        set path {}
        set node $sink
        while {[dict exists $::parent $node]} {
            set node [dict get $::parent $node]
            set path [linsert $path 0 $node]
        }
        foreach node $path {
            if {$time - [dict get $moved $sink] <= $top} break
            if {$node in $bypass} continue
            set delay [stage_delay_cached $node]
            if {$delay eq ""} continue
            set ok 1
            foreach other [dict get $::below $node] {
                set new [expr {[dict get $::sinks $other] - [dict get $moved $other] - $delay}]
                if {$new < $top - $::window} { set ok 0; break }
            }
            if {!$ok} continue
            foreach other [dict get $::below $node] { dict set moved $other [expr {[dict get $moved $other] + $delay}] }
            lappend bypass $node
        }
        if {$time - [dict get $moved $sink] > $top} { return "" }
    }
    return [list $bypass]
}

proc stage_delay_cached {node} {
    if {![dict exists $::stage_cache $node]} {
        dict set ::stage_cache $node [stage_delay $node]
    }
    return [dict get $::stage_cache $node]
}
set stage_cache [dict create]

# Early registers: top-down, the highest node whose registers all fit
# after K stages; a register itself is the last resort
proc plan_early {node top moved inserts} {
    upvar $inserts planned
    set lo ""; set hi ""
    foreach sink [dict get $::below $node] {
        set time [expr {[dict get $::sinks $sink] - [dict get $moved $sink]}]
        if {$lo eq "" || $time < $lo} { set lo $time }
        if {$hi eq "" || $time > $hi} { set hi $time }
    }
    set bottom [expr {$top - $::window}]
    if {$lo >= $bottom} { return 1 }
    set count [expr {int(ceil(($bottom - $lo) / $::insert_delay))}]
    # Stages go behind the clock gates, since in front of one they would
    # run while it is off, or in front of a single ungated register (the
    # reset synchronizers and the handshake registers on the root clock),
    # whose stage runs at idle for that register alone. Kept off those
    # registers (run r14), the window had to hold the reset synchronizer's
    # first stage 0.5 ns ahead of 1,300 registers, and no plan was found
    # (trial t26).
    set single [expr {![dict exists $::children $node]}]
    if {([dict get $::gated $node] || $single) && $hi + $count * $::insert_delay <= $top} {
        lappend planned [list $node $count]
        return 1
    }
    if {![dict exists $::children $node]} { return 0 }
    foreach child [dict get $::children $node] {
        if {![plan_early $child $top $moved planned]} { return 0 }
    }
    return 1
}

proc plan {top} {
    set moved [dict create]
    foreach sink [dict keys $::sinks] { dict set moved $sink 0.0 }
    set late [plan_late $top moved]
    if {$late eq ""} { return "" }
    set inserts {}
    foreach root_node $::roots {
        if {![plan_early $root_node $top $moved inserts]} { return "" }
    }
    set cells 0
    set rise 0.0
    foreach item $inserts {
        lassign $item node count
        incr cells $count
        set rise [expr {$rise + $count * $::insert_delay * [llength [dict get $::below $node]]}]
    }
    dict for {sink shift} $moved { set rise [expr {$rise - $shift}] }
    set rise [expr {$rise / [dict size $::sinks]}]
    if {$rise > $::max_rise} { return "" }
    return [list [lindex $late 0] $inserts $cells $rise]
}

# ==================================================================
# Window top
# ==================================================================

# From the latest register down in 10 ps steps, to the window that just
# holds the earliest register, the top whose plan makes the fewest
# changes. Counting a stage taken out as a gain chose, on run r14, a window
# below every register and 70 stages out. A search of 1.5 ns below the
# latest register found no top when three registers behind one leaf came
# 1.5 ns after the rest (trial t26: a balancing clkbuf_2 at the end of a
# routed 0.54 pF leaf net took 1.28 ns).
# Where no top works, the window widens in 0.05 ns steps, up to 1 ns more,
# so that a tree that the trim cannot bring inside the target is still
# brought as close to it as the limits allow (trial t26: 1.27 ns of spread
# after the first round, with one gate's registers alone over 0.5 ns).
set target_window $window
set best ""
while {$best eq "" && $window <= $target_window + 1.0 + 1e-6} {
    set lowest [expr {min($last - 1.5, $first + $window)}]
    for {set top $last} {$top >= $lowest - 1e-6} {set top [expr {$top - 0.01}]} {
        set result [plan $top]
        if {$result eq ""} continue
        lassign $result bypass inserts cells rise
        set cost [expr {$cells + [llength $bypass]}]
        if {$best eq "" || $cost <= [lindex $best 0]} {
            set best [list $cost $top $bypass $inserts $cells $rise]
        }
    }
    if {$best eq ""} {
        set window [expr {$window + 0.05}]
    }
}
if {$best eq ""} {
    give_up "no window of [format %.2f $target_window] to [format %.2f [expr {$target_window + 1.0}]] ns\
        below [format %.3f $last] ns can be reached within a mean rise of $max_rise ns"
}
if {$window > $target_window + 1e-6} {
    puts [format "clock trim: no plan within the %.2f ns window; the window is widened to %.2f ns" $target_window $window]
}
lassign $best cost top bypass inserts cells rise

# ==================================================================
# SRAM clock pins
# ==================================================================

# A stage that the register plan takes out above an SRAM port gate moves
# the pins below it too. A pin that then lies outside the window goes to
# the registers' mean after the plan, within half a clkbuf_2 stage:
# balancing stages behind its gate come out, the largest first, until it
# is no longer above the mean, and clkbuf_2 stages go in front of its
# clkbuf_8 for what is then below the mean. A pin inside the window is left alone, so
# that the rounds can end. The mean and not the window's edge: the read
# data leaves the macro on the falling edge, so a late pin costs the read
# paths, and an early one the write port's hold.
set register_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) + $rise}]
set half_stage [expr {$insert_delay / 2.0}]
set sram_plan {}
set sram_lines {}
set sram_outside 0
dict for {pin time} $sram_pins {
    set path [dict get $sram_paths $pin]
    set behind [lrange $path 0 [expr {[dict get $sram_behind $pin] - 1}]]
    set shift 0.0
    foreach node $path {
        if {$node in $bypass} { set shift [expr {$shift + [stage_delay_cached $node]}] }
    }
    set start [expr {$time - $shift}]
    set new $start
    set action "kept"
    if {$new < $top - $window || $new > $top} {
        set taken 0
        if {$new - $register_mean > $half_stage} {
            set stages {}
            foreach node [lrange $behind 1 end] {
                set delay [stage_delay_cached $node]
                if {$delay ne ""} { lappend stages [list $node $delay] }
            }
            foreach entry [lsort -real -index 1 -decreasing $stages] {
                lassign $entry node delay
                if {$new - $register_mean <= $half_stage} break
                lappend sram_plan "bypass [get_full_name [get_cells -of_objects [get_pins $node]]]"
                set new [expr {$new - $delay}]
                incr taken
            }
        }
        set count 0
        if {$register_mean - $new > $half_stage} {
            set count [expr {int(round(($register_mean - $new) / $insert_delay))}]
            lappend sram_plan "insert [lindex $path 0] $count"
            set new [expr {$new + $count * $insert_delay}]
        }
        set action "$taken stages out, $count in"
    }
    set inside [expr {$new >= $top - $window && $new <= $top ? "inside" : "OUTSIDE"}]
    if {$inside eq "OUTSIDE"} { incr sram_outside }
    lappend sram_lines [format "  sram %-45s %.3f ns, %.3f after the register plan, %.3f planned, %s, %s the window" \
        $pin $time $start $new $action $inside]
}

# ==================================================================
# Result
# ==================================================================

set channel [open $::env(TRIM_PLAN) w]
puts $channel "# clock_trim.tcl: plan for the ECO round, window [format %.3f [expr {$top - $window}]] to [format %.3f $top] ns at ss"
foreach node $bypass { puts $channel "bypass [get_full_name [get_cells -of_objects [get_pins $node]]]" }
foreach item $inserts { puts $channel "insert [lindex $item 0] [lindex $item 1]" }
foreach line $sram_plan { puts $channel $line }
close $channel

set channel [open $::env(TRIM_REPORT) w]
puts $channel [format "registers %d, late arrivals %.3f to %.3f ns at ss (spread %.3f)" \
    [dict size $sinks] $first $last [expr {$last - $first}]]
puts $channel [format "window %.3f to %.3f ns: %d stages taken out, %d stages in %d places, clkbuf_2 stage %.3f ns, mean rise %.3f ns" \
    [expr {$top - $window}] $top [llength $bypass] $cells [llength $inserts] $insert_delay $rise]
foreach node $bypass {
    puts $channel [format "  bypass %-50s %.3f ns, %d registers" [get_full_name [get_cells -of_objects [get_pins $node]]] \
        [stage_delay_cached $node] [llength [dict get $below $node]]]
}
foreach item $inserts {
    lassign $item node count
    puts $channel [format "  insert %-50s %d, registers %d at %.3f to %.3f ns%s" $node $count \
        [llength [dict get $below $node]] [dict get $low $node] [dict get $high $node] \
        [expr {[dict get $gated $node] ? "" : ", not gated"}]]
}
puts $channel [format "SRAM clock pins %d, register mean after the plan %.3f ns, %d changes, %d left outside the window" \
    [dict size $sram_pins] $register_mean [llength $sram_plan] $sram_outside]
foreach line $sram_lines { puts $channel $line }
close $channel
puts [format "clock trim: window %.3f to %.3f ns, %d stages out, %d in (%d places), mean rise %.3f ns, %d SRAM pin changes" \
    [expr {$top - $window}] $top [llength $bypass] $cells [llength $inserts] $rise [llength $sram_plan]]
