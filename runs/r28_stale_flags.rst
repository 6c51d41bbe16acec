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
``1c42e00`` on a clean clone, under ``taskset`` on 14 cores.
