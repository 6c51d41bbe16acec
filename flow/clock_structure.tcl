# ------------------------------------------------------------------
# clock_structure.tcl : equal gate levels ahead of the tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Clock network queries
# ==================================================================

proc is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc gate_depth {net} {
    set depth 0
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            set depth [expr {max($depth, 1 + [gate_depth [output_net $inst]])}]
        }
    }
    return $depth
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# ==================================================================
# Root point
# ==================================================================

# The root point is the centroid of the registers. The unit gates sit
# there, so that with no traffic only the short nets from the clock port
# to the gates and the trunks to the SRAM port gates toggle.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {__s?df} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
}
lassign [centroid $registers] root_x root_y

# A root point inside a macro's halo moves north of it
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$root_x > [$box xMin] - $halo && $root_x < [$box xMax] + $halo
        && $root_y > [$box yMin] - $halo && $root_y < [$box yMax] + $halo} {
        set root_y [expr {[$box yMax] + 2 * $halo}]
    }
}
puts [format "clock root point at %.1f %.1f um, centroid of %d registers" \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $registers]]

# ==================================================================
# Gate drive
# ==================================================================

# The wrapper instantiates the smallest gate. Every gate drives the root
# of a subtree, so it gets drive 4.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster $gate_master
    }
}

# ==================================================================
# Level stand-ins
# ==================================================================

# Every register and SRAM clock pin passes the same number of cells
# between the port buffer and its subtree. Where a sink has fewer gates
# above it than the deepest, a clkbuf_4 stands in for each missing gate
# (its delay is within 0.05 ns of sdlclkp_4 at ss). The tree builder
# skips a net that holds a cell of its buffer list, so clkbuf_4 stays off
# that list. A stand-in on the root
# net sits at the root point with the unit gates, and one at the lower
# level sits at the centroid of its sinks, as a bank gate does.
set ::stand_in_count 0
set ::root_x $root_x
set ::root_y $root_y
set ::level_one_cells {}

proc stand_in {net sinks x y} {
    set name clock_level_$::stand_in_count
    incr ::stand_in_count
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $sinks {get_pins [pin_name $iterm]}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net]
    puts [format "stand-in %s for %d sinks of %s" $name [llength $sinks] [$net getName]]
    return [sta::sta_to_db_inst $buffer]
}

proc is_port_gate {inst} {
    return [regexp {u_gate_(port|input|events)\.} [$inst getName]]
}

# A gate in an SRAM wrapper drives one macro clock pin, and the register
# that keeps its port's select of the last edge
proc sram_pin {inst} {
    if {![is_gate $inst]} {
        return ""
    }
    foreach iterm [clock_sinks [output_net $inst]] {
        if {[[$iterm getInst] isBlock]} {
            return $iterm
        }
    }
    return ""
}

proc is_sram_gate {inst} {
    return [expr {[sram_pin $inst] ne ""}]
}

# Every SRAM clock pin is behind its own port gate, so the plain sinks
# of a lower-level net are registers, which share one stand-in
proc sink_groups {sinks} {
    foreach iterm $sinks {
        if {[[$iterm getInst] isBlock]} {
            error "SRAM clock pin [pin_name $iterm] has no port gate"
        }
    }
    return [list $sinks]
}

proc level_net {net levels at_root} {
    set gates {}
    set front {}
    set sinks {}
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        if {![is_gate $inst]} {
            lappend sinks $iterm
        } elseif {$at_root && ([is_port_gate $inst] || [is_sram_gate $inst])} {
            lappend front $iterm
        } else {
            lappend gates $inst
        }
    }
    foreach inst $gates {
        level_net [output_net $inst] [expr {$levels - 1}] 0
    }
    if {$levels == 0 || [llength $sinks] + [llength $front] == 0} {
        return
    }

    # At the root, port gates, SRAM port gates and plain sinks share one
    # stand-in, so that those gates take the lower level beside the bank
    # gates: an SRAM port gate then sits beside its macro pin, and its
    # pin passes the same gate levels as the registers
    if {$at_root && $levels > 1} {
        set cell [stand_in $net [concat $front $sinks] $::root_x $::root_y]
        lappend ::level_one_cells $cell
        level_net [output_net $cell] [expr {$levels - 1}] 0
        return
    }
    foreach group [sink_groups $sinks] {
        lassign [centroid $group] x y
        stand_in $net $group $x $y
    }
}

foreach port {clk reg_clk} {
    set net [$block findNet $port]
    set levels [gate_depth $net]
    puts "clock $port: $levels gate levels"
    level_net $net $levels 1
}

# Each SRAM port gate goes beside its macro pin now, so that the hubs
# below are grouped and placed by the pins and not by the placer's spot
# for the gate
foreach inst [$block getInsts] {
    if {[is_sram_gate $inst]} {
        lassign [centroid [list [sram_pin $inst]]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ==================================================================
# Trunks
# ==================================================================

# Each cell of the lower level gets a clkbuf_16 of its own at the root
# point, which drives one wire on met3 and met4 to it. The tree builder
# would otherwise hang these few, distant sinks on one cluster buffer
# (1.5 ns of slew in a trial). It skips nets that hold a clkbuf_16, so the
# trunks are its roots and it builds only the subtrees below the lower
# level and the short net from the port to the root point. Every cell of
# the upper level drives its trunks through one clkbuf_16, because the
# engine's unit gate alone gave 1.0 ns of slew into 25 trunks.
set ::trunk_count 0
set ::trunk_cells {}
proc trunk {net pins x y} {
    set name clock_trunk_$::trunk_count
    incr ::trunk_count
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
        -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend ::trunk_cells $inst
    return $inst
}

# The SRAM port gates share trunks: one trunk from the root point to a hub
# buffer at the centroid of a group of gates whose pins lie within
# 1,400 um (width plus height), halved along the longer side until they do
proc drives_macro {inst} {
    foreach iterm [clock_sinks [output_net $inst]] {
        if {[[$iterm getInst] isBlock]} { return 1 }
    }
    return 0
}

proc hub_groups {iterms} {
    if {[llength $iterms] == 0} { return {} }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || $width + $height <= 1400 * $dbu} {
        return [list $iterms]
    }
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [hub_groups [lrange $sorted 0 [expr {$half - 1}]]] [hub_groups [lrange $sorted $half end]]]
}

set root_um [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![string match *u_unit_gate.u_cell [$inst getName]] && [lsearch $::level_one_cells $inst] < 0} {
        continue
    }
    set sinks [clock_sinks [output_net $inst]]
    set driver [trunk [output_net $inst] [lmap iterm $sinks {get_pins [pin_name $iterm]}] {*}$root_um]
    set macro_stand_ins {}
    foreach iterm $sinks {
        if {[drives_macro [$iterm getInst]]} {
            lappend macro_stand_ins $iterm
            continue
        }
        trunk [output_net $driver] [get_pins [pin_name $iterm]] {*}$root_um
    }
    foreach group [hub_groups $macro_stand_ins] {
        lassign [centroid $group] x y
        set hub [trunk [output_net $driver] [lmap iterm $group {get_pins [pin_name $iterm]}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        trunk [output_net $driver] [get_pins [$hub getName]/A] {*}$root_um
        puts "clock hub [$hub getName] for [llength $group] SRAM port gates"
    }
}
puts "clock trunks: $::trunk_count"

# ==================================================================
# SRAM pin drivers
# ==================================================================

# A port gate drives its macro clock pin, and its port's register of the
# last select, through a clkbuf_8 beside the pin, whose load gave a
# clkbuf_4 0.7 ns of slew. The balancing chain of the pin goes between the
# gate and this driver (clock_balance.tcl), so that it stops with the gate.
set sram_driver_count 0
foreach inst [$block getInsts] {
    if {![is_sram_gate $inst]} {
        continue
    }
    set net [output_net $inst]
    set pins [clock_sinks $net]
    if {[llength $pins] != 2} {
        error "SRAM port gate [$inst getName] drives [llength $pins] pins, not a macro pin and a register"
    }
    lassign [centroid [list [sram_pin $inst]]] x y
    # The register of the last select goes beside the pin too: placed by
    # its logic, up to 1 mm away, it gave the clkbuf_8 0.6 ns of slew at ss
    foreach iterm $pins {
        if {![[$iterm getInst] isBlock]} {
            [$iterm getInst] setLocation $x $y
            [$iterm getInst] setPlacementStatus PLACED
        }
    }
    set name clock_sram_$sram_driver_count
    incr sram_driver_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $pins {get_pins [pin_name $iterm]}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
}
puts "SRAM pin drivers: $sram_driver_count"

# ==================================================================
# Gate placement
# ==================================================================

# Unit gates and the root stand-ins go into one column at the root point,
# a row apart. Every other gate goes to the centroid of its sinks, so that
# the tree above it carries the clock to its region.
set row_height [expr {round(2.72 * $dbu)}]
set column {}
foreach inst [$block getInsts] {
    if {[string match *u_unit_gate.u_cell [$inst getName]]} {
        lappend column $inst
    } elseif {[is_gate $inst]} {
        lassign [centroid [clock_sinks [output_net $inst]]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
if {[llength $column] == 0} {
    error "no unit clock gate found"
}
set column [concat $column $::level_one_cells]
set offset [expr {-([llength $column] / 2) * $row_height}]
foreach inst $column {
    $inst setLocation $root_x [expr {$root_y + $offset}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $row_height}]
    puts "root column [$inst getName]"
}

detailed_placement

# The tree builder moves each gate to the centre of its sinks. The root
# column is fixed once legal, so that the unit gates stay at the root.
foreach inst [concat $column $::trunk_cells] {
    $inst setPlacementStatus FIRM
}
