# ------------------------------------------------------------------
# flow_scan.sdc : the flow's own setting of the shift enables
# ------------------------------------------------------------------

# Read by the flow after func.sdc, never by sign-off. The flow repairs
# one constraint set, the functional one, in which both shift enables are
# held at 0 and scan shift paths go untimed. Freeing the enables here times
# the shift paths for hold, so that the flow's hold repair covers them.
unset_case_analysis [get_ports {scan_en scan_en_reg}]

# The enables switch only in mode shift. Left false for setup (runs r06 to
# r13), placement repair strung buffers on scan_en, and the enable reached
# its last SE pin 31.7 ns after the port, beyond the 30 ns that the shift
# cycle leaves after the tester's 20 ns. Each enable is bounded from its
# port instead, so that repair builds its distribution as a tree: 5 ns
# outside (its functional input delay) and 7.475 ns inside the block. Once
# the tree is built, that input delay counts from the mean clock arrival at
# the registers of the enable's own domain, so each bound adds that mean at
# the slow corner and still holds the part inside the block (trial run r14,
# with a bound of 12.475 ns: the tree stage chased 1 ns on 3,800 SE pins).
# Before the tree the mean arrival is 0.
set_max_delay [expr {12.475 + [mean_clock_arrival clk slow]}]     -ignore_clock_latency -from [get_ports scan_en]
set_max_delay [expr {12.475 + [mean_clock_arrival reg_clk slow]}] -ignore_clock_latency -from [get_ports scan_en_reg]

# The test mode input stays held: timing it would string repair buffers
# down the reset bypass (run r04).
