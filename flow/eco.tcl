# ------------------------------------------------------------------
# eco.tcl : one repair round on a routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/dont_use.tcl

set block   [ord::get_db_block]
set round   $::env(ECO_ROUND)
set stem    $::env(RESULTS_DIR)/eco_$round
set reports $::env(REPORTS_DIR)

# ==================================================================
# Parasitics and reports
# ==================================================================

define_process_corner -ext_model_index 0 X

# Each corner has its own extraction rules. Extraction reorders every
# wire, and the detailed router then reads some jogs as diagonal wires
# (DRT-1010), so a session extracts only after its last routing step.
proc extract_corners {stem} {
    foreach corner $::env(CORNERS) {
        log_cmd extract_parasitics -ext_model_file $::env(ECO_RULES_[string toupper $corner])
        log_cmd write_spef $stem.$corner.spef
        log_cmd read_spef -corner $corner $stem.$corner.spef
    }
}

# Pins over their slew and capacitance limits at the slow corner, and
# the worst setup and hold slack
proc report_round {stem name} {
    set file $::env(REPORTS_DIR)/$name.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes slow > $file
    set counts [dict create slew 0 capacitance 0]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^max (slew|capacitance)} $line -> check]} continue
        if {[string match *VIOLATED* $line]} { dict incr counts $check }
    }
    close $channel
    dict set counts setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    dict set counts hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "ECO %s: %d pins over max slew, %d over max capacitance at the slow corner,\
        setup %.3f ns, hold %.3f ns" $name {*}[dict values $counts]]

    set channel [open $stem.result w]
    puts $channel [format "%d %d %.3f %.3f" {*}[dict values $counts]]
    close $channel
    return $counts
}

# The last round's parasitics, one file per corner beside its database
proc read_corner_spefs {stem} {
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $stem.$corner.spef
    }
}

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Round 0 measures the database as it is
if {$round == 0} {
    if {$::env(ECO_SPEF) eq ""} {
        extract_corners $stem
    } else {
        read_corner_spefs $::env(ECO_SPEF)
    }
    read_constraints
    report_round $stem eco_0
    exit
}

# The resizer estimates each net that it creates or changes from the
# placement. Without estimates it sees such nets without wire (EST-0027)
# and drove 140 fF routed nets with buf_1, so the estimates come first
# and the SPEF then replaces them on every existing net. Estimates from
# the global routes fail on nets that gained a diode after detailed
# routing (RSZ-0074), and fillers removed after the estimates stop
# repair_design with EST-0104.
log_cmd remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
estimate_parasitics -placement
read_corner_spefs $::env(ECO_SPEF)
read_constraints
set before [report_round $stem eco_${round}_before]

# ==================================================================
# Repair
# ==================================================================

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        {*}[cell_state [$iterm getInst]] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
set connections [dict create]
foreach net [signal_nets $block] { dict set connections [$net getName] [net_pins $net] }

# Rebuffering reads the trees of the global routes, and a net that the
# router or a diode changed in an earlier round has a route to only some of
# its pins: its repair then stops with RSZ-0074 (run r06, second round) or
# GRT-0703 (run r07, second round). The moves up to the failing one stand,
# and setup repair goes on without buffering.
proc repair_setup {} {
    if {![catch { repair_timing_helper -setup } message]} return
    if {![regexp {RSZ-0074|GRT-0703} $message code]} { error $message }
    puts "ECO: setup repair stopped at a net without complete global route ($code),\
        repeated without buffering"
    # Without buffering the repair can still stop there (trial t26, round 3,
    # after 40 trim stages): the moves up to it stand, and the round goes on
    if {![catch { repair_timing_helper -setup -skip_buffering } message]} return
    if {![regexp {RSZ-0074|GRT-0703} $message code]} { error $message }
    puts "ECO: setup repair without buffering stopped again ($code); the moves up to it stand,\
        repeated with sizing and pin swaps alone"
    # Removing a buffer, cloning a gate and buffering read or merge the
    # global routes; sizing and pin swaps read none
    repair_timing_helper -setup -sequence "sizeup,swap"
}
log_cmd global_route -start_incremental

# Setup is repaired first on the round's database as it stands. In runs
# r29 and r30 every repair after the clock trim, the leaf splits,
# repair_design and the net splits stopped with GRT-0703 at or near its
# first move, so that those rounds repaired almost no setup path; the same
# repair of run r30's routed database without those changes ran to the end
# (-1.233 to +0.003 ns in a trial session). The repair after them (below)
# stays, for what the changes cost.
if {[dict get $before setup] < 0} {
    repair_setup
    set before [report_round $stem eco_${round}_setup]
}

# The clock trim plan for this round (flow/clock_trim.tcl, written by
# eco.mk from the last round's database and slow-corner parasitics)
proc apply_trim_plan {plan round} {
    set block [ord::get_db_block]
    set channel [open $plan]
    set lines [split [read $channel] \n]
    close $channel
    set bypassed 0
    set inserted 0
    # Stages go in before any comes out: a removed cell leaves the
    # estimates inconsistent, and insert_buffer then stops (EST-0104, run
    # r14, round 2)
    set inserts [lsearch -all -inline -glob $lines "insert *"]
    set others [lsearch -all -inline -not -glob $lines "insert *"]
    foreach line [concat $inserts $others] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        switch [lindex $line 0] {
            bypass {
                set inst [$block findInst [lindex $line 1]]
                if {$inst eq "NULL"} { error "clock trim: no instance [lindex $line 1]" }
                set input [$inst findITerm A]
                set output [$inst findITerm X]
                if {$input eq "NULL" || $output eq "NULL"} { error "clock trim: [lindex $line 1] is no buffer" }
                set in_net [$input getNet]
                set out_net [$output getNet]
                foreach iterm [$out_net getITerms] {
                    if {[$iterm getInst] eq $inst} continue
                    $iterm disconnect
                    $iterm connect $in_net
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out_net
                incr bypassed
            }
            insert {
                lassign $line - pin_name count
                set pin [get_pins $pin_name]
                set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
                set x [ord::dbu_to_microns [lindex $location 0]]
                set y [ord::dbu_to_microns [lindex $location 1]]
                for {set stage 0} {$stage < $count} {incr stage} {
                    set name clock_trim_${round}_$inserted
                    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets -of_objects $pin] \
                        -load_pins $pin -location [list $x $y] -buffer_name $name -net_name ${name}_net
                    incr inserted
                }
            }
            default { error "clock trim: unreadable plan line '$line'" }
        }
    }
    puts "ECO round $round: clock trim took out $bypassed stages and put in $inserted"
}
# Clock leaves over the clock slew target (flow/clock_slew.tcl, written by
# eco.mk from the last round's database and typical parasitics). Their
# registers are driven in compact groups by a clkbuf_8 at each group's
# centre. These go in ahead of the trim, whose removals leave the
# estimates inconsistent.
#
# A group holds at most four registers within 80 um (width plus height):
# the set is halved along its longer side until each part fits. Eight
# registers over 150 x 190 um stayed at 230 ps behind one clkbuf_8 (run
# r23), and a net that forms a single group again only gains a buffer in
# series.
proc compact_leaf_groups {registers dbu} {
    set xs [lmap entry $registers { lindex $entry 0 }]
    set ys [lmap entry $registers { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $registers] == 1 || ([llength $registers] <= 4 && $width + $height <= 80 * $dbu)} {
        return [list $registers]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $registers]
    set half [expr {[llength $sorted] / 2}]
    return [concat [compact_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $dbu] \
                   [compact_leaf_groups [lrange $sorted $half end] $dbu]]
}
proc apply_leaf_splits {plan round} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $plan]
    set lines [split [read $channel] \n]
    close $channel
    set inserted 0
    foreach line $lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {![regexp {^split (\S+)$} $line -> name]} { error "leaf split: unreadable plan line '$line'" }
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} { error "leaf split: no net $name" }
        set registers {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] ne "CLK"} continue
            if {[regexp {__(clkbuf|s?dlclkp)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set box [[sta::sta_to_db_pin $pin] getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
        }
        if {[llength $registers] == 0} { error "leaf split: no register on $name" }
        foreach group [compact_leaf_groups $registers $dbu] {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]) / $dbu}]
            set loads [lmap entry $group { lindex $entry 2 }]
            set name_stem clock_leaf_${round}_$inserted
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets -of_objects [lindex $loads 0]] \
                -load_pins $loads -location [list $x $y] -buffer_name $name_stem -net_name ${name_stem}_net
            foreach pin $loads {
                set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {![string match clock_leaf_* [get_full_name [get_cells -of_objects $driver]]]} {
                    error "leaf split: [get_full_name $pin] is not behind the new clkbuf_8"
                }
            }
            incr inserted
        }
    }
    puts "ECO round $round: $inserted clkbuf_8 cells put in on clock leaves over the clock slew target"
    return $inserted
}
set leaf_plan $::env(RESULTS_DIR)/eco_$round.leaves
set trim_plan $::env(RESULTS_DIR)/eco_$round.trim
if {[file exists $leaf_plan] && [apply_leaf_splits $leaf_plan $round] > 0 && ![file exists $trim_plan]} {
    estimate_parasitics -placement
    read_corner_spefs $::env(ECO_SPEF)
    read_constraints
    set before [report_round $stem eco_${round}_split_leaves]
}
if {[file exists $trim_plan]} {
    apply_trim_plan $trim_plan $round
    # The port budgets' reference arrival and the repairs below follow the
    # trimmed tree. A stage taken out leaves the estimates inconsistent,
    # which stopped repair_design (EST-0104, run r14, round 1).
    estimate_parasitics -placement
    read_corner_spefs $::env(ECO_SPEF)
    read_constraints
    set before [report_round $stem eco_${round}_trimmed]
}

# Round 1 repairs slew and capacitance with repair_design, and splits the
# nets that it leaves over its limits by its own estimate. From the second
# round on, the extraction decides: a net that it still finds over its
# limits had a repair_design pass whose estimate misjudged it (run r14: a
# bank's data input, rebuffered beside its driver in each round, stayed at
# 1.14 ns), so it is split along its route, and repair_design does not run
# again. In run r16's second round it found 49 violations by its estimate
# where the extraction found 3, and put a buf_12 in the column channel
# between the lower banks to drive a net 640 um up the channel; the router
# then left 232 shorts there.
source $::env(FLOW_DIR)/eco_split.tcl
if {$round == 1} {
    repair_design_helper
    split_long_nets $reports/eco_${round}_split.rpt sky130_fd_sc_hd__buf_8
} else {
    split_long_nets $reports/eco_${round}_measured_split.rpt sky130_fd_sc_hd__buf_8
}

if {[dict get $before setup] < 0} { repair_setup }
# The hold repair goes without the iteration limit that global_route.tcl
# puts on the repairs: in run r32's first round it took 360 iterations for
# 354 endpoints
if {[dict get $before hold] < 0}  { repair_timing_helper_stock -hold }

# A repair can take a buffer out of its nets and leave the cell (run r19:
# place12711, a buf_2 with both pins unconnected, failed sign-off's
# structure check), so every cell left without a signal connection goes
set orphans {}
foreach inst [$block getInsts] {
    set signals 0
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr signals
        if {[$iterm getNet] ne "NULL"} { incr connected }
    }
    if {$signals > 0 && $connected == 0} { lappend orphans $inst }
}
foreach inst $orphans {
    puts "ECO round $round: [$inst getName] ([[$inst getMaster] getName]) has no signal connection, removed"
    odb::dbInst_destroy $inst
}
puts "ECO round $round: [llength $orphans] cells without signal connections removed"

# Only new and resized cells may move during legalization
set locked {}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed
    }
}
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "ECO round $round: $changed cells new or resized"

# Wires of every net whose pins changed or moved are rerouted
set ::eco_rerouted {}
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
    lappend ::eco_rerouted $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO round $round: [llength $::eco_rerouted] nets changed"
log_cmd global_route -end_incremental

# ==================================================================
# Routing
# ==================================================================

# The router can stop with DRT-1231 on pins of nets that were not
# touched. A stopped route leaves its unfinished wires in the database,
# and a second route keeps them as they are (run r16, round 2: the same
# 232 shorts from the stop to the last iteration), so the wires of the
# round's changed nets are removed again, with those of every net at the
# pins without access, and the route is run once more.
proc route {arguments} {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$arguments } message]
    set output [utl::teeStringEnd]
    if {!$failed} return

    set block [ord::get_db_block]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $output] { lappend pins $pin }
    if {[llength $pins] == 0} { error $message }
    set nets [dict create]
    foreach pin [lsort -unique $pins] {
        set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL"} { error $message }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    set access [dict size $nets]
    foreach name $::eco_rerouted {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: wires of $access nets at pins without access and of [expr {[dict size $nets] - $access}]\
        more changed nets removed, routing again"
    log_cmd detailed_route {*}$arguments
}

# A route that leaves violations gives a database that sign-off's drc
# would fail, so the round stops
proc route_violations {report} {
    if {![file exists $report]} { error "ECO: no router violation report $report" }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

set route_arguments [list -output_drc $reports/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1]
route $route_arguments

# Rerouted long nets can break the antenna rule again
for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas
    route $route_arguments
}
# A round that the router leaves with violations writes no database, and
# its result says so: the rounds end on the last round's database
set violations [route_violations $reports/eco_${round}_drc.rpt]
if {$violations > 0} {
    puts "ECO round $round: $violations routing violations remain ($reports/eco_${round}_drc.rpt)"
    set channel [open $stem.result w]
    puts $channel "unrouted $violations"
    close $channel
    exit
}
check_antennas -report_file $reports/eco_${round}_antennas.log

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $stem.odb
write_sdc -no_timestamp $stem.sdc

# ==================================================================
# Result
# ==================================================================

extract_corners $stem
report_round $stem eco_${round}_after
