# ------------------------------------------------------------------
# macros.tcl : SRAM placement, halos and channel blockages
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
array set ::core_box [list left $core_left bottom $core_bottom right $core_right top $core_top]

# ==================================================================
# Rules
# ==================================================================

# The flow sources this file inside a procedure, so shared values are global
array set ::macro_rule {
    site_width      0.46
    track_period    6.9
    top_offset      0.8
    halo            10.0
    tap_min_row     14.0
}
set west_strip      150.0
set south_strip     60.0
set north_strip     95.0
set middle_channel  90.0
set column_channel  60.0
set seed_queue_west 1050.0
set halo            $::macro_rule(halo)

# A macro's top edge must sit 0.8 um above a global-routing cell boundary
# (a multiple of 6.9 um), else the router overflows along its pin edge.
# Round up or down onto that grid.
proc top_edge {limit direction} {
    set steps [expr {($limit - $::macro_rule(top_offset)) / $::macro_rule(track_period)}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $::macro_rule(track_period) + $::macro_rule(top_offset)}]
}

proc snap_x {x} {
    set steps [expr {ceil(($x - $::core_box(left)) / $::macro_rule(site_width) - 1e-6)}]
    return [expr {$::core_box(left) + $steps * $::macro_rule(site_width)}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Rows narrower than the tap distance beside a macro get no tap, so a
# macro that close to the core edge is moved onto it.
proc place_sram {pattern x y orientation} {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] width height
    set keep [expr {$::macro_rule(halo) + $::macro_rule(tap_min_row)}]
    if {$x - $::core_box(left) < $keep} {
        set x $::core_box(left)
    }
    if {$::core_box(right) - ($x + $width) < $keep} {
        set x [expr {$::core_box(right) - $width}]
    }
    if {$y - $::core_box(bottom) < $keep} {
        set y $::core_box(bottom)
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-2s x %8.2f to %8.2f  y %8.2f to %8.2f" \
        [$inst getName] $orientation $x [expr {$x + $width}] $y [expr {$y + $height}]]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# ==================================================================
# Pixel buffer
# ==================================================================

# Banks 2 x 2 in the lower west. The lower row (R0) has its read data on
# the north edge and the upper row (MX) on the south edge, so both read
# buses face the middle channel, which opens east towards the engines.
lassign [macro_size [find_macro *u_bank0*]] bank_width bank_height
set bank_west  [snap_x [expr {$core_left + $west_strip}]]
set bank_east  [snap_x [expr {$bank_west + $bank_width + $column_channel}]]
set lower_top  [top_edge [expr {$core_bottom + $south_strip + $bank_height}] up]
set upper_top  [top_edge [expr {$lower_top + $middle_channel + $bank_height}] up]
set lower_y    [expr {$lower_top - $bank_height}]
set upper_y    [expr {$upper_top - $bank_height}]

set bank0 [place_sram *u_bank0* $bank_west $lower_y R0]
set bank1 [place_sram *u_bank1* $bank_east $lower_y R0]
set bank2 [place_sram *u_bank2* $bank_west $upper_y MX]
set bank3 [place_sram *u_bank3* $bank_east $upper_y MX]

# ==================================================================
# Header store and seed queue
# ==================================================================

# North row in MX: write ports face the strip at the north edge, read
# data faces the matcher below
set north_top [top_edge [expr {$core_top - $north_strip}] down]

set header_height [lindex [macro_size [find_macro *u_header_store*]] 1]
set header [place_sram *u_header_store* $bank_west [expr {$north_top - $header_height}] MX]

set seed_low_x  [snap_x [expr {$core_left + $seed_queue_west}]]
set seed_high_x [snap_x [expr {$seed_low_x + $bank_width + $column_channel}]]
set seed_low  [place_sram *u_sram_low*  $seed_low_x  [expr {$north_top - $bank_height}] MX]
set seed_high [place_sram *u_sram_high* $seed_high_x [expr {$north_top - $bank_height}] MX]

# ==================================================================
# Halos and channel blockages
# ==================================================================

# The halo is also a hard blockage, because global placement does not
# honour instance halos and would leave cells there for legalization
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        odb::dbBox_create $inst $margin $margin $margin $margin
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
            [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
    }
}

# Soft blockages keep global placement out of the channels between
# macros, which the SRAM pin buses need for routing; repair buffers may
# still go there.
proc soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    puts [format "soft blockage x %8.2f to %8.2f  y %8.2f to %8.2f" $x1 $x2 $y1 $y2]
}

# Middle channel between the bank rows
soft_blockage [lindex $bank0 0] [lindex $bank0 3] [lindex $bank1 2] [lindex $bank2 1]

# Column channels between the banks, and between the seed queue macros
soft_blockage [lindex $bank0 2] [lindex $bank0 1] [lindex $bank1 0] [lindex $bank0 3]
soft_blockage [lindex $bank2 2] [lindex $bank2 1] [lindex $bank3 0] [lindex $bank2 3]
soft_blockage [lindex $seed_low 2] [lindex $seed_low 1] [lindex $seed_high 0] [lindex $seed_low 3]
