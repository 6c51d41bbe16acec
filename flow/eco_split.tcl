# ------------------------------------------------------------------
# eco_split.tcl : buffers along the routes of nets left over their limits
# ------------------------------------------------------------------

# repair_design judges a net by its placement estimate, which knows no
# macro: a net whose route runs round the SRAMs (run r08: the core reset's
# or2 driving 536 fF, the scan_mode port net) stays over its slew or
# capacitance limit through every round. Each such net, read from the
# parasitics of the session, is buffered along the way that its route has
# to take round the macros:
#
# - its loads are grouped, a group holding every load within 400 um of
#   another of its loads;
# - the way from the driver to each group is the shortest path on a 10 um
#   grid that passes no macro, halo or hard blockage;
# - a net with one group gets buffers evenly along that path, at most
#   500 um apart and at least one halfway; a net with several groups gets
#   a buffer at each group's centre, and buffers at most 500 um apart on
#   the path to it;
# - no buffer goes into the narrow channels between the macro columns
#   (soft blockages under 80 um wide in flow/macros.tcl, 40 um between the
#   halos), which their vertical pin wires fill: a buffer's place moves
#   along the path to the nearest cell outside them. The channel between
#   the bank rows, 94 um high, takes buffers as before.
#
# Run r14 showed why the path counts. Halfway on the straight line, the
# split buffer of a net from the middle band to a lower bank's data input
# stood above the bank, and both halves still ran round it (1.14 ns at
# bank 0's din0[31]); and one split buffer at the centre of a reset net's
# four loads, two below bank 1 and two above bank 3, drove 1 mm to each
# pair (1.205 ns). A clock net gets clkbuf_16 cells instead of the signal
# buffer (run r13: trunks and matcher entry trees routed round the
# channels reached 1.75 ns), and the next round's clock trim balances the
# latency that they add.

namespace eval eco_split {
    variable step 10.0
    variable group_distance 400.0
    variable buffer_spacing 500.0
    variable narrow 80.0
}

# Grid cells whose centres lie in a macro or a hard blockage (the macros'
# halos are hard blockages, flow/macros.tcl)
proc eco_split::build_grid {} {
    variable step
    variable x0
    variable y0
    variable nx
    variable ny
    variable blocked
    array unset blocked
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / $dbu}]
    set y0 [expr {[$core yMin] / $dbu}]
    set nx [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $step))}]
    set ny [expr {int(ceil(([$core yMax] - [$core yMin]) / $dbu / $step))}]
    variable channel
    variable narrow
    array unset channel
    set boxes {}
    set channels {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft]} {
            if {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) < $narrow * $dbu} {
                lappend channels $box
            }
        } else {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    foreach {name list} [list blocked $boxes channel $channels] {
        foreach box $list {
            set i1 [expr {max(0, int(ceil(([$box xMin] / $dbu - $x0) / $step - 0.5)))}]
            set i2 [expr {min($nx - 1, int(floor(([$box xMax] / $dbu - $x0) / $step - 0.5)))}]
            set j1 [expr {max(0, int(ceil(([$box yMin] / $dbu - $y0) / $step - 0.5)))}]
            set j2 [expr {min($ny - 1, int(floor(([$box yMax] / $dbu - $y0) / $step - 0.5)))}]
            for {set i $i1} {$i <= $i2} {incr i} {
                for {set j $j1} {$j <= $j2} {incr j} { set ${name}($i,$j) 1 }
            }
        }
    }
    puts "eco split: grid of $nx x $ny cells of $step um, [array size blocked] blocked,\
        [array size channel] in channels"
}

proc eco_split::cell_of {x y} {
    variable step
    variable x0
    variable y0
    variable nx
    variable ny
    set i [expr {min($nx - 1, max(0, int(floor(($x - $x0) / $step))))}]
    set j [expr {min($ny - 1, max(0, int(floor(($y - $y0) / $step))))}]
    return $i,$j
}

proc eco_split::centre_of {cell} {
    variable step
    variable x0
    variable y0
    lassign [split $cell ,] i j
    list [expr {$x0 + ($i + 0.5) * $step}] [expr {$y0 + ($j + 0.5) * $step}]
}

# The free cell nearest to a cell (the cell itself when free), if asked
# outside the channels too
proc eco_split::free_cell {cell {outside_channels 0}} {
    variable nx
    variable ny
    variable blocked
    variable channel
    set seen($cell) 1
    set queue [list $cell]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set here [lindex $queue $head]
        if {![info exists blocked($here)] && !($outside_channels && [info exists channel($here)])} { return $here }
        lassign [split $here ,] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set a [expr {$i + $di}]
            set b [expr {$j + $dj}]
            if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny || [info exists seen($a,$b)]} continue
            set seen($a,$b) 1
            lappend queue $a,$b
        }
    }
    error "eco split: no free grid cell"
}

# Shortest paths over free cells from one cell: the parent of each cell
# reached, in the array named by the caller
proc eco_split::search {start parents_name} {
    variable nx
    variable ny
    variable blocked
    upvar $parents_name parent
    array unset parent
    set parent($start) {}
    set queue [list $start]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set here [lindex $queue $head]
        lassign [split $here ,] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set a [expr {$i + $di}]
            set b [expr {$j + $dj}]
            if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny} continue
            if {[info exists parent($a,$b)] || [info exists blocked($a,$b)]} continue
            set parent($a,$b) $here
            lappend queue $a,$b
        }
    }
}

# The cells from the search's start to a cell
proc eco_split::path_to {cell parents_name} {
    upvar $parents_name parent
    if {![info exists parent($cell)]} { error "eco split: no path to grid cell $cell" }
    set path {}
    for {set here $cell} {$here ne ""} {set here $parent($here)} { lappend path $here }
    lreverse $path
}

proc eco_split::pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Loads in groups: single linkage at the group distance
proc eco_split::load_groups {loads} {
    variable group_distance
    set count [llength $loads]
    set places [lmap load $loads { pin_centre $load }]
    for {set k 0} {$k < $count} {incr k} { set root($k) $k }
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $places $a] xa ya
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $places $b] xb yb
            if {abs($xa - $xb) + abs($ya - $yb) > $group_distance} continue
            set ra $a
            while {$root($ra) != $ra} { set ra $root($ra) }
            set rb $b
            while {$root($rb) != $rb} { set rb $root($rb) }
            if {$ra != $rb} { set root([expr {max($ra, $rb)}]) [expr {min($ra, $rb)}] }
        }
    }
    set groups [dict create]
    for {set k 0} {$k < $count} {incr k} {
        set r $k
        while {$root($r) != $r} { set r $root($r) }
        dict lappend groups $r [list [lindex $loads $k] {*}[lindex $places $k]]
    }
    dict values $groups
}

# One buffer driving the given pins from their present net; returns its
# input pin
proc eco_split::insert {cell pins location} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name eco_split -net_name eco_split_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    if {[llength $driver] != 1} { error "eco split: no single driver after inserting at $location" }
    return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

# The path index nearest to the given one whose cell lies outside the
# narrow channels between the macro columns (run r16, round
# 2: a buffer in the column channel between the lower banks left 232 shorts
# there); the driver's own cell is not used. Empty if there is none.
proc eco_split::outside_channel {path index} {
    variable channel
    set last [expr {[llength $path] - 1}]
    for {set distance 0} {$distance <= $last} {incr distance} {
        foreach candidate [list [expr {$index - $distance}] [expr {$index + $distance}]] {
            if {$candidate < 1 || $candidate > $last} continue
            if {![info exists channel([lindex $path $candidate])]} { return $candidate }
        }
    }
    return ""
}

# Buffers for one group of loads: the group's own buffer at its centre if
# asked, then buffers along the path from the driver, nearest the loads
# first. Returns the number of buffers.
proc eco_split::buffer_group {cell group parents_name own_buffer} {
    variable step
    variable buffer_spacing
    upvar $parents_name parents
    set pins [lmap load $group { lindex $load 0 }]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set target [free_cell [cell_of [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
    set path [path_to $target parents]
    set last [expr {[llength $path] - 1}]
    set length [expr {$last * $step}]
    set fewest [expr {$own_buffer ? 1 : 2}]
    set segments [expr {max($fewest, int(ceil($length / $buffer_spacing)))}]
    set indices {}
    for {set k 1} {$k < $segments} {incr k} {
        set index [outside_channel $path [expr {int(round($last * $k / double($segments)))}]]
        if {$index ne ""} { lappend indices $index }
    }
    set points {}
    if {$own_buffer} { lappend points [centre_of [free_cell $target 1]] }
    foreach index [lsort -integer -decreasing -unique $indices] {
        if {$own_buffer && $index == $last} continue
        lappend points [centre_of [lindex $path $index]]
    }
    foreach point $points {
        set pins [list [insert $cell $pins $point]]
    }
    puts [format "eco split:   %d loads, path %.0f um, buffers at %s" [llength $group] $length \
        [join [lmap point $points { format "%.0f %.0f" {*}$point }] ", "]]
    llength $points
}

proc split_long_nets {report buffer_cell {clock_cell sky130_fd_sc_hd__clkbuf_16}} {
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $report
    set channel [open $report]
    set names {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} { lappend names $name }
    }
    close $channel
    set nets [dict create]
    foreach name [lsort -unique $names] {
        set object [get_pins -quiet $name]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "eco split: $name in $report matches no pin or port"
        }
        if {$net eq ""} continue
        dict set nets [get_full_name $net] $net
    }
    if {[dict size $nets] == 0} {
        puts "eco split: 0 nets"
        return
    }
    eco_split::build_grid
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set split 0
    set buffers 0
    dict for {name net} $nets {
        set type [[sta::sta_to_db_net $net] getSigType]
        if {$type in {POWER GROUND}} continue
        set cell [expr {$type eq "CLOCK" ? $clock_cell : $buffer_cell}]
        set drivers {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[string match *conb* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend drivers [eco_split::pin_centre $pin]
        }
        foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            set box [$bterm getBBox]
            lappend drivers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $drivers] != 1 || [llength $loads] == 0} continue
        eco_split::search [eco_split::free_cell [eco_split::cell_of {*}[lindex $drivers 0]]] parents
        set groups [eco_split::load_groups $loads]
        puts [format "eco split: %s, %d loads in %d groups, %s" $name [llength $loads] [llength $groups] $cell]
        foreach group $groups {
            incr buffers [eco_split::buffer_group $cell $group parents [expr {[llength $groups] > 1}]]
        }
        incr split
    }
    puts "eco split: $split nets, $buffers buffers"
}
