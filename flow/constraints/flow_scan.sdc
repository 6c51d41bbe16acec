# ------------------------------------------------------------------
# flow_scan.sdc : the flow's own setting of the shift enable
# ------------------------------------------------------------------

# Read by the flow after func.sdc, never by sign-off. The flow repairs
# one constraint set, the functional one, in which scan_en is held at 0
# and scan shift paths go untimed. Freeing the enable here times the shift
# paths for hold, so that the flow's hold repair covers them.
unset_case_analysis [get_ports scan_en]

# The enable switches only in mode shift. Timed against the functional
# clock it would reach the clock gates a subtree's latency early, and setup
# repair would chase it; left false for setup (runs r06 to r13), placement
# repair strung buffers on it and the enable reached its last SE pin 31.7 ns
# after the port, beyond the 30 ns that the shift cycle leaves after the
# tester's 20 ns. It is bounded from the port instead, clock latency left
# out, so that its distribution is built as a tree: the 5 ns input delay of
# this constraint set and 7.5 ns inside the block.
# The test mode input stays held: timing it would string repair buffers
# down the reset bypass (run r04).
set_max_delay 12.475 -ignore_clock_latency -from [get_ports scan_en]
