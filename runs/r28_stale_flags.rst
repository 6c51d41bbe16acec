.. Run record: runs r28 and r29, the seed queue's drop on flags of the
   cycle just before, the timing changes with it and the shared shifter.

=====================================================================
Runs r28 and r29: drop flags of the cycle just before
=====================================================================

The seed queue of ``c2bf8e1`` registered its drop flags, ``taking_before``
and the places' summary on its unit clock, which stops between windows.
The first window that the matcher took after a marker pair, with no seed
moved in the queue since, dropped on the flags of the marker phase, where
module 4095 marks every held seed as below. Seeds of the window's own module
were lost and the pieces were wrong. Phase 4 of the ``seeds`` run
(verification plan, sections 3.7 and 7.7) fails on that RTL at its first
pair and passes on ``560288a``.

The RTL change of ``560288a``
=============================

- ``taking_before`` is a register on the free clock, so a drop acts on the
  flags only when the matcher took seeds in the cycle just before, which
  is always under the same header.
- The places' summary is compared against a copy of the window's module and
  corners that the queue takes a cycle after the header, and the matcher
  reads it from the second collect cycle on. In trial t28 the summary flag
  took the header register's wires into 32 compares (-2.80 ns after global
  routing).
- The next head, head select, count and pop pointer of a drop and of a
  single step are made from registers, and the late drop and pop flags only
  select among them. In trial t28 the repair after global routing started at
  -6.287 ns on ``buffer_count[5]`` (-5.24 ns in a later reading of its
  database), through the matcher's compares and then the drop count.
- The output unit's gate opens for an order push from registers alone
  (``order_push_possible``: a dispatch in flight or a paired marker). In
  trial t28 the event compare behind the push reached that gate enable at
  -3.44 ns after global routing.
- Global routing holds back 0.50 of met1 and 0.40 of met2, as trial t28 did.

The bench figures did not change (``module_windows_latency_cycles`` 41,
``seeds_ahead_latency_cycles`` 40, ``seeds_ahead_extra_cycles`` 3,
``latency_cycles`` 37, ``cluster_interval_cycles`` 15.2).

Run r28
=======

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=8 ECO_CORES=8`` of
``560288a`` on a clean clone, under ``taskset`` on 8 cores. It was stopped in
the repair after global routing.

- Synthesis: 50,668 instances with the 7 macros, 6,326 flip-flops.
- Floorplan: starting utilization 46.9% (388,620 um2 of cells after the
  scan swap, 49,177 um2 of taps, 1,897,943 um2 of SRAM in 4,982,880 um2),
  against 45% within one point: a miss, listed in ``signoff/pending``.
- Placement (read with OpenSTA at ss, placement parasitics, ideal clocks):
  -1.43 ns and -81 ns TNS, against -1.71 ns and -146 ns for trial t28's
  placement read the same way. The drop paths (``pop_pointer``,
  ``buffer_count``, ``head_select``) are gone from the worst twelve; the
  matcher's ``match`` and ``seed_ahead`` registers lead, from the header
  register through the matcher's compares.
- Clock tree stage: the repair ended at -1.605 ns with 62 endpoints failing
  (trial t28: -1.291 ns), worst at the seed queue's unit gate enable. Read
  with OpenSTA on the tree database, the worst enables are the seed queue's
  unit and port gates (-1.62 and -1.46 ns) and all 16 entry gates of the
  matcher (-0.92 to -1.52 ns).
- Global routing: no overflow after 35 extra iterations, 5,356,552 um of
  wire (trial t28: 30 iterations, 5.42 m).
- Repair after global routing: ``repair_design`` at a 50% slew margin found
  6,987 slew and 41 capacitance violations, resized 6,647 cells and
  inserted 1,125 buffers (1,364 s). ``repair_timing`` found 2,310 endpoints
  failing and started at -4.895 ns on ``u_matcher.g_entry[5].u_gate_entry``;
  after 1,470 iterations it stood between -2.99 ns (the ingest unit gate's
  scan enable, a bound of the flow's own) and -3.60 ns (entry gate 6). The
  run was stopped there.

The entry gate path
-------------------

The worst entry gate path ran from the seed queue's ``buffer_head`` through
a chain of about 30 two-input gates (the priority encoder of the drop
count), then through ``taking_before``, into the enables of the matcher's
entry gates. The RTL has no such dependence: an entry gate opens on the
matcher's own ``load_seed`` and slot. Yosys's ``share`` pass, run on the
design as synthesis runs it up to that pass, printed:

.. code-block:: text

   Analyzing resource sharing options for $flatten\u_seed_queue.$314 ($shl):
     Found 1 activation_patterns using ctrl signal \u_seed_queue.drop_many.
     Found 1 candidates: $flatten\u_matcher.$263
     Activation pattern for cell $flatten\u_seed_queue.$314: \u_seed_queue.drop_many = 1'1
     Activation pattern for cell $flatten\u_matcher.$263: \u_matcher.load_seed = 1'1
   Removing 2 cells in module cluster_splitter:
     Removing cell $flatten\u_matcher.$263 ($shl).
     Removing cell $flatten\u_seed_queue.$314 ($shl).

The queue's head decode after a drop (``1 << head_drop``) and the matcher's
slot decode (``1 << load_slot``) were merged into one shifter whose input is
selected by ``drop_many``, so the drop count and its select reached every
entry gate enable. Commit ``1c42e00`` writes both decodes as compares; the
``share`` pass then finds no candidate. The same sharing may have stood
behind the entry gate paths of runs r25 and t28, whose head decode was also
a shift; their databases were not read for it.

Run r29
=======

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=14 ECO_CORES=14`` of
``1c42e00`` on a clean clone, under ``taskset`` on 14 cores. The flow from
synthesis to GDS took 2 h 32 min (placement 20 min, tree 19, global
routing with its repair 56, detailed routing 53, final report and GDS 4).

.. image:: r29_route.png
   :alt: Run r29, routed block before the ECO

- Synthesis: 51,108 instances with the 7 macros, 6,326 flip-flops.
- Floorplan: starting utilization 46.9% (391,202 um2 of cells after the
  scan swap and 49,177 um2 of taps), the listed miss.
- Clock tree stage: the repair ended at -0.665 ns with 108 endpoints
  failing (r28: -1.605 ns, 62). Read with OpenSTA on the tree database
  (placement parasitics, ss), -0.66 ns and -21.9 ns TNS; the worst twenty
  are the seed queue's ``pop_pointer``, ``head_select``, ``buffer_head`` and
  ``seed_data`` and the matcher's ``seed_ahead``, all behind the matcher's
  late pop and drop. No gate enable is among them, and the seed queue's unit
  gate enable meets by +0.97 ns.
- Global routing: no overflow after 15 extra iterations, 5,066,173 um of
  wire.
- Repair after global routing: ``repair_design`` 1,371 s; ``repair_timing``
  found 341 endpoints failing, started at -2.696 ns (``seed_data[35]``) and
  ended at -0.917 ns with 250 (1,437 s), hold met to its 0.05 ns margin.
  The antenna repair then put in 2,099 diodes.
- Detailed routing: 50,959 violations after the first pass, none after
  thirteen iterations; each of the three routing passes after antenna repair
  ended with none as well.
- The flow's final report on the extracted design: -2.86 ns setup, -311.85
  ns TNS, 215 setup and 68 hold violations (worst hold -0.19 ns) and 198
  pins over the slew limit. The worst path runs from ``header_data[24]`` of
  the header store (clock latency 5.68 ns behind its two gates and two
  balancing delay cells) through the matcher's compares and the late pop
  into the head register ``seed_data[35]`` (latency 5.17 ns), 12.96 ns from
  the launching register's output. ``clk`` min period 15.34 ns.

ECO rounds on the routed database (the ECO's own measure after each round,
extracted parasitics, the worst over its corners):

=====  =========================================================  ===========  ==========  ========
Round  Clock changes before the round                             Slew pins    Setup ns    Hold ns
=====  =========================================================  ===========  ==========  ========
0      none (measure of the routed database)                      251          -3.575      -0.119
1      trim of 17 changes (window 5.489 to 6.439 ns), 114         19           -1.504      -0.120
       register clock pins over 0.135 ns on 15 leaf nets split
2      trim of 58 changes (window 5.724 to 6.424 ns), 1 pin       0            -1.563      -0.011
       over 0.135 ns
=====  =========================================================  ===========  ==========  ========

Rounds 1 and 2 took 16 and 51 minutes. The setup repair of each round
started at the seed queue's head register (``seed_data[39]`` at -1.389 ns in
round 1, ``seed_data[35]`` at -1.510 ns in round 2) and then at the
matcher's unit gate enable. The run was stopped in round 3, so it has no
ECO result, no sign-off and no views. The binding path is the pop decision
of the match step: the header store's ``header_data`` register, whose clock
runs behind two gate levels and two balancing delay cells, feeds the
matcher's module compares, and their pop selects the load of the queue's
head register in the same cycle. A compare of the next head seed's module
made a cycle ahead, as the key compare already is, would take the header
and the pop off that path; it was not tried.
