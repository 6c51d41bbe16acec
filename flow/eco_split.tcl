# ------------------------------------------------------------------
# eco_split.tcl : a buffer halfway along each net left over its limits
# ------------------------------------------------------------------

# repair_design judges a net by its placement estimate, which knows no
# macro: a net whose route runs round the SRAMs (run r08: the core reset's
# or2 driving 536 fF, the scan_mode port net) stays over its slew or
# capacitance limit through every round. Each such net, read from the
# extracted parasitics, gets a buffer halfway between its driver and the
# centroid of its loads; the next round judges the two halves. A clock
# net gets a clkbuf_16 instead (run r13: trunks and matcher entry trees
# routed round the channels reached 1.75 ns), and the next round's clock
# trim balances the latency that it adds.
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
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
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set split 0
    dict for {name net} $nets {
        set type [[sta::sta_to_db_net $net] getSigType]
        if {$type in {POWER GROUND}} continue
        set cell [expr {$type eq "CLOCK" ? $clock_cell : $buffer_cell}]
        set boxes {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[string match *conb* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend boxes [[sta::sta_to_db_pin $pin] getBBox]
        }
        foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend boxes [$bterm getBBox] }
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $boxes] != 1 || [llength $loads] == 0} continue
        lassign [box_centre [lindex $boxes 0]] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [box_centre [[sta::sta_to_db_pin $load] getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
            -buffer_name eco_split -net_name eco_split_net
        puts [format "eco split: %s (%d loads) at %.1f %.1f um, %s" $name [llength $loads] $x $y $cell]
        incr split
    }
    puts "eco split: $split nets"
}
