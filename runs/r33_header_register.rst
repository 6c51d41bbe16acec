.. Run record: run r33, the header module taken from a register.

=====================================================================
Run r33: header module from a register
=====================================================================

Run r32 missed setup at ss by 0.320 ns on ``u_matcher.held_below``, whose
module compare took the header macro's read data in the half cycle after
the falling edge that launches it, and the core clock skew at ss was 0.942
ns, with ``u_seed_queue.taking_before`` the latest sink. Commit
``836b59e`` takes the matcher's compares from registers (the ingest's copy
of the last header's module, or the header register after a new
``HEAD_LOAD`` state), moves ``taking_before`` to the seed queue's unit
clock, and puts an iteration limit on the flow's timing repairs
(specification, section 3; verification plan, section 7.9).

Run
===

``make signoff "SIGNOFF_ARGS=--record -j 12" FLOW_CORES=12 ECO_CORES=12``
on a clean clone, under ``taskset`` on 12 cores. The clone was made at an
earlier form of the change, with the same RTL and the same inputs to the
stages up to the tree. It was moved to the iteration limit once the first
global routing had been stopped (below), and the ECO's hold repair was
taken out of the limit before the ECO started, so every stage ran with
the inputs that ``836b59e`` gives it. The sign-off target was stopped when the ECO
began, and the ECO ran one round as ``make eco ECO_ROUNDS=1`` (a first
start of that round was stopped by mistake during its repair and run
again from round 0). After the run a comment in ``flow/global_route.tcl``
was corrected, so at the commit that adds this record the route stage of
run r33 is out of date.

The flow
========

=========================  ===================================================
Stage                      Result
=========================  ===================================================
Synthesis                  51,666 instances with the 7 macros (run r32: 51,602)
Placement                  -1.61 ns at ss by ``flow/report_timing.tcl``
                           (ideal clocks), worst at the queue's
                           ``places_module_count``; HPWL 3.10e6 um (run r32:
                           2.99e6)
Tree                       the repair ended at -0.083 ns with one endpoint
                           failing
Global routing             no overflow after 59 extra iterations (run r32: 19),
                           5,489,281 um of wire (run r32: 5,018,321)
Repair after global        from -7.078 ns to -1.752 ns, with 246 of 338
routing                    endpoints failing at its iteration limit; hold:
                           1,113 endpoints, 12 buffers, RSZ-0064
Antenna repair             6,401 diodes; the stage took 1 h 45 min (run r32:
                           19 min)
=========================  ===================================================

The first attempt at global routing ran without the iteration limit. Its
repair after global routing was stopped after more than 1,300 iterations,
in which its worst slack stayed between -1.6 and -2.0 ns on
``g_engine[0].u_engine.g_row[5].owner_row[10]``, with 338 endpoints
failing at its start (run r32's repair ended in 416 iterations with 2
failing). The stages before it were kept, and global routing ran
again with the limit of 600 iterations.

The cause lies in the placement. In run r33 the engine's seed registers
(``seed_column`` among them) stand above pixel bank 3, up to 650 um left of
the engine's logic, which stands right of that bank. Their nets run round
or over the bank, and the global router's congestion lies at the bank's
right edge: of the 643 congested gcells after its fifth iteration, 482
lie between x = 1,400 and 1,800 um and y = 800 and 1,200 um. A net of
``seed_column[29]`` from its buffer at (1,098, 1,015) to a load at (1,649,
873) had 0.74 pF in a global routing of the tree's database made apart
from the flow (before the flow's repairs), about 3.5 mm of wire for 690 um
of bounding box. The first twelve of those registers stood at x = 1,342 to 1,780 um in run
r32, and at 880 to 1,743 um in run r33.

Routed database
===============

.. image:: r33_route.png
   :alt: Run r33 after detailed routing, before its ECO

Detailed routing ended without violations, and the flow's final report on
the extracted design gave -3.02 ns setup (602 endpoints failing), 782 hold
violations and 511 pins over the slew limit (``clk`` min period 15.49 ns).
Read with OpenSTA at ss on the ECO's round-0 extraction:

==============================================  =====================================
Item                                            Run r33 before the ECO
==============================================  =====================================
Worst setup, mode ``func``                      -4.151 ns,
                                                ``u_predictor.prepared_row_halo``,
                                                then the engine's ``owner_row``
From the header macro's read data               +4.42 ns, only into ``header_data``
                                                (run r32: -0.320 ns into
                                                ``held_below``)
Register clock arrivals                         5.874 to 10.122 ns (4.25 ns),
                                                latest
                                                ``u_matcher.g_entry[9].cross_column[7]``
``u_seed_queue.taking_before``                  6.07 ns
==============================================  =====================================

The two targets of the change are met on this database: no macro read data
feeds logic in the half cycle, and ``taking_before`` is no longer an outlying
sink. The block as a whole is far from timing, because of the placement
above.

ECO
===

Round 0 measured the routed database: 559 pins over the slew limit and 13
over capacitance at ss, setup -4.151 ns and hold -3.252 ns (the worst over
the ECO's corners). Round 1, from the ECO's log:

=====================================  =======================================
Step                                   Result
=====================================  =======================================
Clock trim                             no plan: no window of 0.50 to 1.50 ns
                                       below 10.122 ns within a mean rise of
                                       0.20 ns
Setup repair on the database as it     stopped with RSZ-0074, with and
stands                                 without buffering; sizing and pin swaps
                                       then took -4.151 to -1.727 ns by their
                                       estimate, 174 endpoints left
Leaf splits for the clock slew         189 of 6,389 register clock pins over
                                       0.135 ns on 26 nets; setup -3.303 ns
                                       after the splits
Setup repair after the splits          stopped with GRT-0703, with and
                                       without buffering; sizing and pin swaps
                                       then reached -0.667 ns by their
                                       estimate, 7 endpoints left
Hold repair                            418 buffers for 425 endpoints
Detailed routing                       19,297 violations after the first
                                       iteration, 3,576, 3,429 and 3,408
                                       after the fourth to sixth; stopped in
                                       the seventh
=====================================  =======================================

The routing of round 1 was not converging (run r32's rounds each routed to
no violation), so the round was stopped and has no routed result. Its
repairs worked by their placement estimate, which in runs r30 and r32 read
better than the routed result, and the clock trim, bound to 0.2 ns of mean
rise, had no plan for the 4.25 ns spread of register arrivals. Further
rounds on this placement were not tried.

What was not run
================

No sign-off, no project checks on the layout (skew script, scan shift
simulation, idle power, off-list count on the routed stages), no hand-off
views and no power reports ran on run r33. Its figures are not recorded in
``runs/signoff.csv``, which keeps run r32's. The next run needs a placement
that keeps the engine's seed registers beside the engine's logic, judged
with the congestion map and the slack after global routing before detailed
routing starts.
