.. Run record: runs r25 and r26, the 32 read-ahead places of the seed queue.

=====================================================================
Runs r25 and r26: ranking from 32 read-ahead places
=====================================================================

The first window of a module waited one cycle for every seed of its module
that the matcher loaded before it could rank, including the seeds of the
module's other windows. Phase 3 of the ``seeds`` run (verification plan,
section 3.7) queues 8, 12 or 16 seeds of module M behind 0, 8 or 16 seeds of
earlier modules. On the RTL of ``1d74cd8`` its first windows took 41 to 52
cycles against the 44-cycle limit.

Designs tried
=============

Three designs were run on the bench before any layout. The table gives the
latency of the first window of module M in phase 3, in cycles. The last
column is a probe outside the committed cases, with the seeds of module M
queued in reverse window order (the first window's own seeds last).

=====================================  ========  ========  =========  =========  ==============
Design                                 16 own,   16 own,   16 own,    Later      16 own, 16
                                       none      8 ahead   16 ahead   windows    ahead, reverse
                                       ahead                                     order (probe)
=====================================  ========  ========  =========  =========  ==============
RTL of ``1d74cd8``                     49        51        52         36 to 38   52
A: 16 places, ranking from their       37        44        52         36 to 38   52
summary
B: 32 places, no ranking from their    49        51        51         36 to 38   51
summary
C: 32 places and ranking from their    37        39        39         37         51
summary (``fb69c63``)
C with the timing changes below        38        41        41         36 to 38   52
(``c2bf8e1``)
=====================================  ========  ========  =========  =========  ==============

Ranking from the summary needs the seed of the next module to be out of the
memories when the header arrives, which with 16 seeds ahead and 16 of the
module takes 33 registers (the look-ahead register and 32 places), and it
needs the window's own seeds ahead of the module's other seeds in the queue.
Design C was laid out in run r25. Synthesis gave 49,625 instances against
43,375 for ``1d74cd8``.

Run r25
=======

``make signoff SIGNOFF_ARGS=--record`` of ``fb69c63`` on a clean clone, 8
threads. It was stopped in global routing.

- Clock tree stage: the repair after the tree ended at -1.895 ns with 260
  endpoints failing (run r23: -0.466 ns, 45 endpoints). The paths, read with
  OpenSTA on the tree database with placement parasitics:

  ======================================  ========  ===========================================
  Endpoint                                Slack ns  Path
  ======================================  ========  ===========================================
  ``u_matcher.seed_ahead[4]``             -1.06     ``buffer_head`` decoded for the 32 to 1 head
                                                    mux (3.0 ns of select buffering), then the
                                                    momentum compare in the matcher
  ``u_matcher.early_rank``                -0.55     header module, 32 module compares, count of
                                                    the window's module and the entry count sum
  ``u_seed_queue.pop_pointer[6]``         -0.22     header module, 32 below compares, drop
                                                    count, pointer sum
  ======================================  ========  ===========================================

- Global routing: after 35 of its 100 rip-up iterations 2,513 overflow
  remained (7,215 after 5, 1,617 after 15, 4,012 after 25), and each
  iteration took several minutes. The overflow lies in the channel between
  the pixel banks and the seed memories, x 1,000 to 1,750 um and y 750 to
  1,500 um. The detailed placement fills that channel to 31% to 37% of its
  area from end to end, at the 0.35 density target, with the seed queue and
  the matcher in its middle. The strip above the seed memories is at 1%.

Changes for run r26
===================

- ``c2bf8e1``: the head place is selected by a one-hot register beside the
  binary pointer; the module compares that choose the places to drop are
  registered, and a drop takes them only when the cycle before was in the
  same window; the queue's summary of the places is registered, and the
  matcher registers its entry count beside it. Each costs nothing in the
  argument for ranking early (``rtl/seed_matcher.sv``), and phase 3's worst
  first window goes from 39 to 41 cycles.
- ``707e66b``: routability-driven global placement, which moves cells out of
  congested bins, and 12 threads for the flow and the ECO.

Run r26
=======

``make signoff SIGNOFF_ARGS=--record`` of ``707e66b`` on a clean clone, 12
threads. It was stopped in the timing repair after global routing.

- Floorplan: the netlist gives a starting utilization of 46.8% (cells and
  taps 434,191 um2) on the unchanged outline. The floorplan check, then at
  45% within one point, would have failed it; ``492376e`` held it to 47%,
  and ``eea76e8`` put it back to 45% with the miss listed in
  ``signoff/pending`` (record of runs r28 and r29).
- Placement: routability driving lowered the channel to 21% to 34% and put
  much of the seed queue east of the high seed memory, as far as the east
  edge, and into the strip above the memories.
- Clock tree stage: the repair ended at -1.631 ns with 316 endpoints
  failing. OpenSTA with placement parasitics gave -2.96 ns on 56 ``pc_data``
  outputs, -2.44 ns on ``pc_valid``, -2.09 ns on ``sd_ready``, -1.38 ns at
  the output unit gate, and -0.72 to -0.36 ns on the queue's pop pointer,
  summary, count and head select.
- Global routing: no overflow after 49 rip-up iterations (7 min 52 s), but
  6,439,121 um of wire against 4,299,479 um in run r23. The repair after it
  found 7,293 slew and 71 capacitance violations and took 2,252 s (6,922
  cells resized, 1,963 buffers).
- Timing repair after global routing: -9.144 ns at the output unit gate
  (``u_output.u_unit_gate``), 740 endpoints failing, with no gain over 590
  iterations. The run was stopped there.

Routability driving was turned off again in ``0ba5d52``, and the flow went
back to 8 threads.

Trial t28
=========

``make route FLOW_CORES=14`` on a clean clone of ``0ba5d52`` (placement
without routability driving, as run r25), with one uncommitted change in
``flow/global_route.tcl``: met1 holds back 0.50 of its resource instead of
0.60, and met2 0.40 instead of 0.45. The hypothesis was that run r25's
overflow, horizontal and vertical alike, came from the resource held back
on the two lower layers in the channel, where met3 is already whole.

- Clock tree stage: the repair ended at -1.291 ns with 137 endpoints
  failing, worst at ``u_seed_queue.places_module_inside``. OpenSTA with
  placement parasitics: -2.75 ns at ``pc_valid``, -2.65 ns on 56 ``pc_data``
  outputs, -2.11 ns at ``sd_ready``, -1.30 ns at the summary flag of the
  places (the header module and window through 32 compares into one flop),
  -0.96 ns at the 16 candidate entry gates, -0.89 ns at the output unit
  gate, -0.75 to -0.46 ns on the queue's count, pop pointer, summary count
  and head select.
- Global routing: no overflow after 30 rip-up iterations (3 min 31 s),
  5,424,566 um of wire (run r23: 4,299,479 um, run r26: 6,439,121 um).
  Usage 37% on met1, 34% on met2, 34% on met3 and 17% on met4.
- Repair after global routing: 6,856 slew and 21 capacitance violations
  found, 6,509 cells resized and 1,306 buffers in 1,324 s. The timing
  repair then started at -6.287 ns (``u_seed_queue.buffer_count[5]``, 922
  endpoints) and ended after 1,745 s at -3.115 ns at the output unit gate
  (815 endpoints). Hold ended at -1.433 ns at
  ``u_matcher.dispatch_origin_column[1]``.
- Detailed routing: 54,270 violations at the first iteration (run r23:
  35,339), 308 at the ninth (r23: 66) and none after fourteen. The antenna
  check then found 12 nets, and after their repair the router ended again
  at no violation, with 3 nets left for the antenna check. The trial was
  stopped there, during the route's track assignment, because the session's
  time was up.

With less held back on met1 and met2, the design with 32 places routes.
What remains is timing: the header module reaches the places' compares
across the channel, the drop count feeds the queue's count and pointers, and
the output ports and unit gates are worse than in run r23 after the same
stages.
