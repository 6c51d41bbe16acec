# ------------------------------------------------------------------
# global_route.tcl : routing resources before global routing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/dont_use.tcl

# Signals stay on met1 to met4; met5 carries the grid alone. The lower
# layers keep extra room for pin access, and met4 for the SRAM buses that
# leave the channels. With 0.45 and 0.35 on met1 and met2, detailed
# routing started from 30,000 violations and took about 13 minutes an
# iteration (run r05), so more is left to the router there.
# met3 is the horizontal layer of the channel between the SRAM rows and of
# the strip above them. With 0.20 held back on it, global routing took 27
# clock nets 0.5 to 2.3 mm round those channels (run r13: core clock skew
# 1.59 ns at ss). Routed again from r13's tree database with met3 left
# whole, 2 clock nets went round, and the guides were 8% shorter.
# With 0.60 and 0.45 on met1 and met2, the netlist with 32 read-ahead
# places left 2,513 overflow after 35 iterations in the channel between
# the pixel banks and the seed memories (run r25); with 0.50 and 0.40,
# global routing ended without overflow in 30 iterations and detailed
# routing reached no violation (trial t28).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.50
set_global_routing_layer_adjustment met2 0.40
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.15

# The stock 30 rip-up iterations left two gcells over at the edges of
# banks 1 and 3 after the seed queue grew to sixteen read-ahead places (run
# r21: 497, 71, 3 and 2 congested gcells at iterations 5, 15, 25 and 30,
# 682 overflow), so the router gets more of them
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 5 -verbose"

# The repair after global routing aims 50% inside the slew limit, against
# 20% in the stages before: the antenna diodes go in after this repair, and
# the routes detour round the macros, so at 20% run r16's routed database
# had 478 pins over 1.0 ns at ss, and two long nets stayed over after its
# ECO. The placement keeps its margin, so the tree is built on the same
# placement. The ECO rounds (flow/eco.tcl sources this file) repair against
# extracted wires and keep 20%: at 50% everywhere (trial t25), round 1
# rebuffered so much that the router left 6,855 violations.
if {![info exists ::env(ECO_ROUND)]} {
    set ::env(SLEW_MARGIN) 50
}

# Every timing repair of the session stops after 600 iterations. Run r33's
# repair after global routing went on past 1,300 of them with its worst
# slack between -1.6 and -2.0 ns (the engine's owner_row, behind seed
# registers placed 650 um from the engine's logic), where run r32's had
# ended in 416. The setup repairs of the ECO rounds, which source this
# file, had needed at most 150, and their hold repair goes without the
# limit (flow/eco.tcl).
if {[info procs ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock {*}$args -max_iterations 600
    }
}

# The tree's non-default rules stop the maze router on a clock net during
# the repair after global routing (GRT-0183, heap underflow), so clock nets
# are routed with the default rule
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rule removed from $ndr_nets nets"
