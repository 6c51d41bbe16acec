# ------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) :
    "$root/build/flow/results/sky130hd/cluster_splitter/base/3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set misses   0

# A target that the design misses is listed in signoff/pending as a row
# 'project:floorplan:ITEM reason'. Such an item is reported as MISS and
# does not fail the check; an unlisted miss fails it, and so does a listed
# item that is met, so that the list never outlives the miss.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "$root/signoff/pending"}]
set listed_misses {}
if {![file exists $pending_file]} {
    puts "FAIL pending_list                 no file $pending_file"
    incr failures
} else {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^project:floorplan:(\w+)\s} $line -> item]} {
            lappend listed_misses $item
        }
    }
    close $handle
}

proc result {ok item detail} {
    set listed [expr {$item in $::listed_misses}]
    if {$ok && $listed} {
        puts [format "%-4s %-28s %s (met, but listed as a miss in signoff/pending)" FAIL $item $detail]
        incr ::failures
    } elseif {$ok} {
        puts [format "%-4s %-28s %s" ok $item $detail]
    } elseif {$listed} {
        puts [format "%-4s %-28s %s (listed in signoff/pending)" MISS $item $detail]
        incr ::misses
    } else {
        puts [format "%-4s %-28s %s" FAIL $item $detail]
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ==================================================================
# Flow settings
# ==================================================================

set settings {}
set handle [open $root/flow/config.mk]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle

result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq "met4"}] \
    routing_layers "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# ==================================================================
# Outline and utilization
# ==================================================================

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.5) < 0.015}] outline [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height $aspect]

# The starting utilization is read from the floorplan database of the
# same run: cells after the scan swap, taps and SRAMs, before the tree and
# repair add to them. The target is 45%, within one point.
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) :
    [file join [file dirname $database] 2_floorplan.odb]}]
if {![file exists $floorplan_db]} {
    result 0 floorplan_database "no floorplan database $floorplan_db"
} else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $floorplan_db
    set start_block [[$start_db getChip] getBlock]
    set start_core  [$start_block getCoreArea]
    set start_cells  0.0
    set start_macros 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set start_macros [expr {$start_macros + $area}]
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set start_cells [expr {$start_cells + $area}]
        }
    }
    set start_utilization [expr {100.0 * ($start_cells + $start_macros) / ([um [$start_core dx]] * [um [$start_core dy]])}]
    result [expr {abs($start_utilization - 45.0) <= 1.0}] starting_utilization \
        [format "%.1f%% at the floorplan (cells and taps %.0f um2, macros %.0f um2)" \
            $start_utilization $start_cells $start_macros]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
# Utilization of the checked database, reported only: the tree and repair
# add to the start, and sign-off holds the final figure to its limit
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "info %-28s %.1f%% (cells %.0f um2, macros %.0f um2)" utilization $utilization $cell_area $macro_area]

# ==================================================================
# Macros
# ==================================================================

# Orientation of each macro by its instance name
set expected {
    *u_bank0.*       R0
    *u_bank1.*       R0
    *u_bank2.*       MX
    *u_bank3.*       MX
    *u_header_store* MX
    *u_sram_low*     MX
    *u_sram_high*    MX
}
result [expr {[llength $macros] == 7}] macro_count "[llength $macros] macros"

set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
    lappend boxes [list $name $x1 $y1 $x2 $y2]

    set orientation ""
    foreach {pattern wanted} $expected {
        if {[string match $pattern $name]} {
            set orientation $wanted
        }
    }
    result [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] orientation \
        "$name [$inst getOrient] [$inst getPlacementStatus]"

    set offset [expr {fmod($y2 - 0.8, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    result [expr {$offset < 0.005}] top_edge [format "%s top %.3f um" $name $y2]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set gaps [list [expr {$x1 - [um [$core xMin]]}] [expr {[um [$core xMax]] - $x2}] [expr {$y1 - [um [$core yMin]]}]]
    set edge_ok 1
    foreach gap $gaps {
        if {$gap > 0.01 && $gap < 24.0} {
            set edge_ok 0
        }
    }
    result [expr {$inside && $edge_ok}] core_edge [format "%s west %.1f east %.1f south %.1f um" $name {*}$gaps]

    set halo [$inst getHalo]
    result [expr {$halo ne "NULL" && [um [$halo xMin]] >= 10.0 - 1e-3}] halo $name
}

# Channels between facing macros, and the soft blockage over each
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first  name_a ax1 ay1 ax2 ay2
        lassign $second name_b bx1 by1 bx2 by2
        if {[string compare $name_a $name_b] >= 0} {
            continue
        }
        set x_overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set y_overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            result 0 overlap "$name_a $name_b"
            continue
        }
        if {$y_overlap > 0} {
            set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set channel [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
        } elseif {$x_overlap > 0} {
            set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
            set channel [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
        } else {
            continue
        }
        if {$gap > 200.0} {
            continue
        }
        set covered 0
        foreach box $soft {
            lassign $box sx1 sy1 sx2 sy2
            lassign $channel cx1 cy1 cx2 cy2
            if {$sx1 <= $cx1 + 0.01 && $sy1 <= $cy1 + 0.01 && $sx2 >= $cx2 - 0.01 && $sy2 >= $cy2 - 0.01} {
                set covered 1
            }
        }
        result [expr {$gap >= 60.0 && $covered}] channel [format "%s / %s %.1f um, soft blockage %s" \
            $name_a $name_b $gap [expr {$covered ? "yes" : "no"}]]
    }
}

# No standard cell inside a macro's 10 um keep-out
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $boxes {
        lassign $macro name x1 y1 x2 y2
        if {[um [$box xMax]] > $x1 - 9.99 && [um [$box xMin]] < $x2 + 9.99 &&
            [um [$box yMax]] > $y1 - 9.99 && [um [$box yMin]] < $y2 + 9.99} {
            incr intruders
        }
    }
}
# Global placement is not legal yet, so its cells in a keep-out are only counted
set legal [expr {![string match *3_3_place_gp* $database]}]
result [expr {$intruders == 0 || !$legal}] keep_out \
    "$intruders cells within 10 um of a macro[expr {$legal ? "" : " before legalization"}]"

# ==================================================================
# Pins
# ==================================================================

set die [$block getDieArea]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set sides {
    cl_*      left
    sd_*      top
    pc_*      right
    rg_*      bottom
    scan_*    bottom
    clk       bottom
    rst_n     bottom
    reg_clk   bottom
    reg_rst_n bottom
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                    [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    set wanted ""
    foreach {pattern edge} $sides {
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $edge
        }
    }
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$side ne $wanted || $layer ni {met2 met3}} {
        lappend misplaced "$name $side $layer"
    }
    if {$name in {clk rst_n reg_clk reg_rst_n} && abs($x - $centre) > 100.0} {
        lappend misplaced [format "%s %.0f um from the centre" $name [expr {$x - $centre}]]
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# ==================================================================
# Power grid
# ==================================================================

# Every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
                incr floating
            }
        }
    }
}
result [expr {$floating == 0}] supply_pins "$floating supply pins off VDD and VSS"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    set wrong 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 5 * $::dbu} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            dict incr layers $layer
            set vertical [expr {[$wire getDY] > [$wire getDX]}]
            if {($layer eq "met4" && !$vertical) || ($layer eq "met5" && $vertical) || $layer ni {met1 met4 met5}} {
                incr wrong
            }
        }
    }
    result [expr {$wrong == 0 && [dict exists $layers met5] && [dict exists $layers met4]}] grid_$net_name \
        "shapes by layer: $layers, $wrong off the met1 rails, met4 vertical and met5 horizontal"
}

# Each macro's supply pins sit under met5 straps joined by via4
foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
    }
    result [expr {$vias > 0}] macro_grid "[$inst getName] $vias vias over the macro"
}

# ==================================================================
# Scan
# ==================================================================

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

# The clock port behind a register's clock pin
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Loads and ports that a net reaches through buffers
proc reach {net} {
    set pins  {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

proc next_register {net} {
    foreach iterm [lindex [reach $net] 0] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set registers {}
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        dict set registers [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {__(df|dl[rx]|edf|sedf)} $master]} {
        incr plain
    }
}
result [expr {$plain == 0}] scan_registers "[dict size $registers] scan registers, $plain without scan"

set visited {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set register [next_register [$port getNet]]
    set length 0
    set clocks {}
    set last ""
    while {$register ne "" && ![dict exists $visited [$register getName]]} {
        dict set visited [$register getName] $chain
        dict incr clocks [dict get $registers [$register getName]]
        incr length
        set last $register
        set register [next_register [[$register findITerm Q] getNet]]
    }
    set reaches [expr {$last ne "" && "scan_out\[$chain\]" in [lindex [reach [[$last findITerm Q] getNet]] 1]}]
    set ends_on_first_stage [expr {$last ne "" && [string match {*.stage1$*} [$last getName]]}]
    set wanted [expr {$chain == 7 ? "reg_clk" : "clk"}]
    set clean [expr {[dict size $clocks] == 1 && [dict exists $clocks $wanted]}]
    result [expr {$length > 0 && $clean && $reaches && !$ends_on_first_stage}] chain_$chain \
        "$length registers, clocks $clocks, reaches scan_out\[$chain\]: [expr {$reaches ? "yes" : "no"}]"
}
result [expr {[dict size $visited] == [dict size $registers]}] chain_coverage \
    "[dict size $visited] of [dict size $registers] scan registers on a chain"

puts [expr {$failures ? "floorplan check: $failures failed, $misses listed misses" : "floorplan check: passed with $misses listed misses"}]
exit [expr {$failures ? 1 : 0}]
