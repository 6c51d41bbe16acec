# ------------------------------------------------------------------
# clock_slew.tcl : clock leaves over the clock slew target
# ------------------------------------------------------------------

# Sign-off holds the slew at every register clock pin to 150 ps at the
# typical corner. The ECO's repairs leave clock nets alone, and its long-net
# split sees only the 1.0 ns signal limit, so a leaf that routing stretched
# stayed over it (run r19: 249 ps at 12 ingest registers). This script
# reads a round's database with its typical parasitics and lists each
# clock net that drives a register clock pin over the target; the next
# round drives that net's registers from clkbuf_8 cells at their centres
# (flow/eco.tcl), and its clock trim balances the stage that they add.
#
#   split NET            the registers on NET get clkbuf_8 drivers
#
# Environment: SLEW_DB, SLEW_SPEF (typical), SLEW_PLAN (written).

set root [file normalize [file join [file dirname [info script]] ..]]

# Room under sign-off's 150 ps for the rerouted leaves
set target 0.135

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $root/build/platform/$macro.lib
}
read_db $::env(SLEW_DB)
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
sta::find_timing_cmd 1

# ==================================================================
# Register clock pins
# ==================================================================

set block [ord::get_db_block]
set nets [dict create]
set checked 0
set over 0
set worst 0.0
set worst_pin ""
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlygate|s?dlclkp)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue

    set pin [get_pins [$inst getName]/CLK]
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            puts "CLOCK SLEW FAIL: no slew at [$inst getName]/CLK"
            exit 1
        }
        set slew [expr {max($slew, $value)}]
    }
    incr checked
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/CLK
    }
    if {$slew > $target} {
        incr over
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
if {$checked == 0} {
    puts "CLOCK SLEW FAIL: no register clock pin found"
    exit 1
}

# ==================================================================
# Plan
# ==================================================================

set channel [open $::env(SLEW_PLAN) w]
puts $channel [format "# %d of %d register clock pins over %.3f ns at typical, worst %.3f ns at %s" \
    $over $checked $target $worst $worst_pin]
foreach name [lsort [dict keys $nets]] {
    puts $channel "split $name"
}
close $channel
puts [format "clock slew: %d of %d register clock pins over %.3f ns on %d nets, worst %.3f ns at %s" \
    $over $checked $target [dict size $nets] $worst $worst_pin]
