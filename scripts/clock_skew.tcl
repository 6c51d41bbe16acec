# ------------------------------------------------------------------
# clock_skew.tcl : core clock arrival spread at one corner
# ------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] ..]]
set database $::env(SKEW_DB)
set spef     $::env(SKEW_SPEF)
set corner   $::env(SKEW_CORNER)
set broken   $::env(SKEW_BROKEN)
set scratch  $::env(SKEW_OUT)
set limit    0.6
set clock    clk

proc give_up {message} {
    puts "CLOCK SKEW FAIL $::corner: $message"
    exit 1
}

# ==================================================================
# Libraries, design and constraints
# ==================================================================

set corner_libs {
    slow sky130_fd_sc_hd__ss_100C_1v60
    fast sky130_fd_sc_hd__ff_n40C_1v95
}
if {![dict exists $corner_libs $corner]} {
    give_up "unknown corner, expected slow or fast"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $root/build/platform/$macro.lib
}

read_db $database
read_sdc $root/flow/constraints/func.sdc

# ==================================================================
# Broken copy
# ==================================================================

# A chain of four delay buffers in front of one register must push the spread
# past the limit, so that a pass cannot come from a check that sees nothing
if {$broken} {
    set candidates [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {get_full_name $pin}]
    foreach target [lsort $candidates] {
        set target_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]]
        if {![[$target_inst getMaster] isBlock]} break
    }
    set location [$target_inst getLocation]
    set site [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    for {set stage 0} {$stage < 4} {incr stage} {
        set pin [get_pins $target]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -net [get_nets -of_objects $pin] \
            -load_pins $pin -location $site -buffer_name skew_broken_$stage -net_name skew_broken_net
    }
    puts "broken copy: 4 delay buffers in front of $target"
    write_db $scratch/broken_$corner.odb
}

# ==================================================================
# Parasitics and clock propagation
# ==================================================================

# Clocks are propagated first: the placement estimate leaves clock nets
# without wires while the clocks are ideal
set_propagated_clock [all_clocks]

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

set rules [dict get {slow max fast min} $corner]
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: $spef"
} elseif {[routed]} {
    set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_file
    write_spef $scratch/$corner.spef
    read_spef $scratch/$corner.spef
    puts "parasitics: extracted with [file tail $rules_file]"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
sta::find_timing_cmd 1

# ==================================================================
# Arrival at every register clock pin
# ==================================================================

proc active_edge {vertex} {
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# The early and late arrivals carry the mode's derates, so each spread
# is taken on one side alone to keep the OCV margin out of the skew
proc arrival {vertex edge side} {
    set best ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> source]} continue
        if {$source ne $::clock} continue
        set time [$path arrival]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
            set best $time
        }
    }
    $paths finish
    return $best
}

set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        # SRAM clock pins are sinks of the core clock and are judged
        # with the registers (review finding M2)
        set vertex [lindex [$pin vertices] 0]
        # The clock's rising edge, as at the registers: a falling edge's
        # arrival would carry half a period
        set times {}
        foreach side {min max} {
            set time [arrival $vertex rise $side]
            if {$time eq ""} { give_up "no propagated $clock arrival at macro pin [get_full_name $pin]" }
            lappend times [expr {$time * 1e9}]
        }
        dict set macro_arrivals [get_full_name $pin] $times
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        give_up "no clock-to-output arc at [get_full_name $pin]"
    }
    set early [arrival $vertex $edge min]
    set late  [arrival $vertex $edge max]
    if {$early eq "" || $late eq ""} {
        give_up "no propagated $clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [list [expr {$early * 1e9}] [expr {$late * 1e9}]]
}

if {[dict size $arrivals] == 0} {
    give_up "no register clocked by $clock"
}

# Every clock pin of every SRAM macro must have been found as a sink of the
# core clock, so that a pass cannot come from the registers alone
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]] && ![dict exists $macro_arrivals $name]} {
            give_up "SRAM clock pin $name is not clocked by $clock"
        }
    }
}

# ==================================================================
# Spread
# ==================================================================

# The judged spread counts every sink of the core clock, the SRAM clock
# pins included; the spread of the registers alone is printed beside it
puts ""
puts [format "corner %s, %d register clock pins and %d SRAM clock pins on %s" \
    $corner [dict size $arrivals] [dict size $macro_arrivals] $clock]
puts ""
puts [format "%-6s %-16s %-9s %-9s %-9s  %s" side sinks earliest latest spread "latest pin / earliest pin"]

set all_arrivals [dict merge $arrivals $macro_arrivals]
set spread 0.0
set register_spread 0.0
foreach {side index} {early 0 late 1} {
    foreach {label set} [list "all" $all_arrivals "registers only" $arrivals] {
        set order [lsort -real -index 1 [lmap {pin times} $set {list $pin [lindex $times $index]}]]
        lassign [lindex $order 0] first_pin first
        lassign [lindex $order end] last_pin last
        set side_spread [expr {$last - $first}]
        if {$label eq "all"} {
            set spread [expr {max($spread, $side_spread)}]
        } else {
            set register_spread [expr {max($register_spread, $side_spread)}]
        }
        puts [format "%-6s %-16s %-9.3f %-9.3f %-9.3f  %s / %s" $side $label $first $last $side_spread $last_pin $first_pin]
    }
}

if {[dict size $macro_arrivals] > 0} {
    set macro_early [lmap {pin times} $macro_arrivals {lindex $times 0}]
    set macro_late [lmap {pin times} $macro_arrivals {lindex $times 1}]
    puts ""
    puts [format "SRAM clock pins: early %.3f to %.3f, late %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$macro_early] [tcl::mathfunc::max {*}$macro_early] \
        [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
}

puts ""
puts "For information, OpenSTA's launch and capture skew:"

# Without -clocks, which the installed OpenROAD rejects with a Tcl error
report_clock_skew

puts ""
if {$spread > $limit} {
    puts [format "CLOCK SKEW FAIL %s: spread %.3f ns over %.3f ns (registers only %.3f ns)" $corner $spread $limit $register_spread]
    exit 1
}
puts [format "CLOCK SKEW PASS %s: spread %.3f ns, limit %.3f ns (registers only %.3f ns)" $corner $spread $limit $register_spread]
