# ------------------------------------------------------------------
# dont_use.tcl : approved-cell restriction for one OpenROAD step
# ------------------------------------------------------------------

# The setting lasts one session, so every step sources this file. The
# floorplan step's own timing repair would otherwise reach for buf_16.
set_dont_use $::env(DONT_USE_CELLS)

# conb_1 abutting o21ai_0 or and3_1 breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The flow times scan shift paths too, so that hold repair covers them.
# Only the shift enable is freed. The test mode input is static in either
# mode, and timing it would string repair buffers down the reset bypass.
if {[llength [get_ports -quiet scan_en]] == 1} {
    unset_case_analysis [get_ports scan_en]

    # The enable switches only in shift mode, where sign-off times its
    # setup at 50 ns. At the functional period it would reach the gates at
    # the clock root a subtree's latency early, and repair would chase it.
    set_false_path -setup -from [get_ports scan_en]
}
