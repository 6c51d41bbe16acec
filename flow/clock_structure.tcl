# ------------------------------------------------------------------
# clock_structure.tcl : unit clock gates placed at the clock root
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Root point
# ==================================================================

# The root point is the centroid of the registers. Every
# unit gate sits there, so that with no traffic only the short nets from
# the clock port to the gates and to the SRAM clock pins toggle.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
}
set root_x [expr {round($sum_x / $registers)}]
set root_y [expr {round($sum_y / $registers)}]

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
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $registers]

# ==================================================================
# Gate drive
# ==================================================================

# The wrapper instantiates the smallest gate. Every gate drives the root
# of a subtree, often some hundred microns away, so it gets drive 4.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster $gate_master
    }
}

# ==================================================================
# Unit gates
# ==================================================================

# Gates go into one column, a row apart, and are legalized below
set row_height [expr {round(2.72 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match *u_unit_gate.u_cell [$inst getName]]} {
        lappend gates $inst
    }
}
set offset [expr {-([llength $gates] / 2) * $row_height}]
foreach inst $gates {
    $inst setLocation $root_x [expr {$root_y + $offset}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $row_height}]
    puts [format "unit gate %s" [$inst getName]]
}
if {[llength $gates] == 0} {
    error "no unit clock gate found"
}

detailed_placement
