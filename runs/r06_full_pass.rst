..
   ------------------------------------------------------------------
   r06_full_pass.rst : first full pass to GDS and sign-off
   ------------------------------------------------------------------

=============================================
Run r06: first full pass to GDS and sign-off
=============================================

Run r06 took the frozen RTL (commit ``3a26c02``, port gates) from synthesis
to GDS with the flow of commit ``904662c`` on 8 threads: placement density
0.35, port buffers, balancing chains of delay cells behind the gates, and
global-route adjustments of 0.60, 0.45, 0.20 and 0.15 on met1 to met4. The
flow-only timing of ``scan_en`` for hold alone (commit ``2bcbb86``) came in
after the tree was built, so the repair after the tree and after global
routing still chased ``scan_en`` setup into the gates (-0.89 and -0.78 ns);
the final report and sign-off do not see those paths. ``signoff run`` then
judged the result in both modes (``-D variant=r06``).

Flow
====

Synthesis gave 44,691 cells. The unit gates went to (1,620.4, 952.6 um), and
the balancing script added 639, 216 and 177 buffers. Global routing had no
overflow (24.6% of the resources). Detailed routing started from 19,843
violations, reached none after eight iterations, and then went through the
flow's antenna loop (82, 7 and 1 violations, then none) in 70 minutes in all.

The stage figures below are the flow's own (placement parasitics up to global
routing, ideal clocks at placement), except the last row, which is
sign-off's, with extracted parasitics.

=====================  ========  ========  ========  ========  =====  ==============
Stage                  WNS ns    TNS ns    Hold ns   Overflow  DRC    Cell area um2
=====================  ========  ========  ========  ========  =====  ==============
Detailed placement     +0.68     0.00      +0.17     --        --     408,450
Clock tree (repaired)  -0.89     -3.5      +0.05     --        --     426,988
Global route           -1.19     -5.2      +0.00     0         --     449,886
Detailed route         --        --        --        --        0      --
Final (flow report)    -0.51     -0.51     +0.01     --        --     457,464
Sign-off               -0.77     -0.87     +0.01     --        0      403,652
=====================  ========  ========  ========  ========  =====  ==============

Sign-off
========

The sign-off run of the routed design passed lock, design, size, bench,
equiv, coverage, crossings, placement, antenna, grid, gatesim, parasitics,
corners, power, macros, routing, constrained, exceptions, sdc, mutants, ir
lvs and drc (the kit's deck, no marker, 37 minutes). Static IR drop was
0.27% (4.8 mV) with the supplies fed at the met5 strap ends, power 78.7 mW on
the workload (64.8 mW of it in the macros, which the limits count at 5 mW
each), utilization 44.7%, clock latency 7.35 ns at ss and port skew 0.19 ns.
It failed these:

- ``slack``: setup in ``func`` at ss, 4 of 9,107 endpoints, worst -0.77 ns.
  Every one is the enable of a unit gate at the clock root. The gate's clock
  arrives 5.4 ns before the registers that launch its enable:

  ::

     Startpoint: u_matcher.dispatch_pending$_DFFE_PN0P_
     Endpoint: u_pixel_buffer.u_unit_gate.u_cell (clock gating-check)
        7.6269 ^ u_matcher.dispatch_pending$_DFFE_PN0P_/CLK
       14.9464   data arrival time
       14.6913 ^ u_pixel_buffer.u_unit_gate.u_cell/CLK
       -0.7651   slack (VIOLATED)

  Hold passed in both modes (+0.009 ns at ff, +0.047 ns at tt). Setup in
  ``shift`` passed (+0.65 ns at ss).
- ``electrical``: 1,331 pins over the 1.0 ns maximum transition at ss (worst
  2.45 ns at a diode and its driver), 8 pins over their capacitance limit.
  The flow repairs slew against estimated parasitics.
- ``clocks``: clock slew at tt is over 150 ps on 771 of 4,332 clock pins
  (worst 496 ps), where balancing chains end on ``clkbuf_2`` or a delay cell
  that drives registers.
- ``record``: the run was made without ``--record``.
- ``structure`` and ``rtl``: failed for want of configuration. The reserved
  output bits, unused register bits and unread write-data bits are now
  listed under ``[[allow]]``, and the piece select that synthesis merges
  with its code under ``[[retimed]]``. Run again alone on the same layout,
  both pass (6 of 6 items each).

A second complete run on the same layout, with those entries and
``--record`` (``runs/signoff.csv``), ended SIGNOFF OPEN: 26 checks passed,
structure, rtl, drc (38 minutes) and lvs included, and slack, clocks and
electrical stayed open with the figures above, as listed in
``signoff/pending``.

The project's own scripts on the same database all passed:

===========================  ==========================================
Check                        Result
===========================  ==========================================
Off-list count               0 at every stage, synthesis to final
Scan check                   4,332 scan flip-flops from placement on
Floorplan check              passed
Scan shift simulation        8 chains, 4,332 of 4,332 registers
Idle power ratio             1.786 of 13.274 mW, 13.5%
Core clock skew              0.409 ns slow, 0.173 ns fast
Four-state reset simulation  passed (RTL)
===========================  ==========================================

Next
====

The gate enables need the time that the root placement takes away: an
earlier enable for the pixel buffer and matcher gates, or those gates lower
in the tree, which costs idle power. The chains should end on a clock buffer
strong enough for the clock slew limit. Slew repair against the extracted
parasitics, as an ECO on the routed database, should clear the electrical
items.
