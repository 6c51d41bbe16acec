..
   ------------------------------------------------------------------
   verification.rst : testbench runs and what they check
   ------------------------------------------------------------------

==================================
Cluster splitter verification
==================================

The block is verified at its ports by one self-checking testbench,
``cluster_splitter_tb``, written from the interface specification alone. It
holds ``cluster_splitter`` once as ``dut`` with its default parameters and
compares every output word, in order, with the words that the reference model
``model/cluster_splitter_model.py`` wrote for the same input streams and
register settings. Because the output stream depends only on the input
streams and the register settings, the model is untimed, and the bench is
free to stall, gap and reset the streams as each run requires.

1. Testbench
============

1.1 Build and verdict
---------------------

Verilator builds the bench with ``--binary --timing`` from ``tb/`` and the
RTL files listed in ``design.json``. Each run is started from the project
root with ``+test=<run>`` and ``+period_ns=<clk period>``. A run passes when
its last line is ``BENCH PASS``. Every failure prints a ``BENCH FAIL`` line
with the run, the phase, the time and the cause, and the run ends with a
``BENCH FAIL`` summary. The bench uses no DPI, writes no file, overrides no
parameter and reads nothing inside ``dut``.

1.2 Clocks and resets
---------------------

The clocks and resets are driven as listed below.

==============  ==================================================================
Signal          Drive
==============  ==================================================================
``clk``         Period from ``+period_ns`` (12.475 ns), first rising edge at 6.238 ns
``reg_clk``     50 ns, first rising edge at 7.3 ns, so no two rising edges meet
``rst_n``       Low from 1 ns to 201 ns, then as each run requires
``reg_rst_n``   Low from 1 ns to 201 ns, then as each run requires
``scan_*``      Held at 0, apart from ``scan_mode`` in one step of ``reset_core``
==============  ==================================================================

Every reset pulse in the bench lasts exactly 200 ns, which is the minimum
length of the specification, apart from half of the steps of the held-request
sweep of section 3.6, whose pulses last 500 ns. A pulse starts 1.3 ns after a
``clk`` edge, or in the sweeps of section 3.6 at 3.1 ns plus whole ``clk``
periods after a request, so that no clock edge meets it. The checks are armed
100 ns into the first reset, so that an arbitrary start state (as in
gate-level simulation) is judged only after the reset has acted.

1.3 Case files
--------------

The generator ``model/generate_cases.py`` writes every case into
``tests/cases/<run>/``, or into ``tests/cases/<run>/phase<k>/`` when the run
has phases. The two cases of the event sweep of section 3.6 are in
``tests/cases/reset_core/sweep/``. The bench reads the five files of a case or phase with
``$readmemh``. Entry 0 of each file holds the entry count, and a missing file
fails the run.

================  ==========================  ==========================================
File              Entry                       Use
================  ==========================  ==========================================
``clusters.hex``  ``cl_last``, ``cl_data``    Cluster stream
``seeds.hex``     ``sd_data``                 Seed stream
``expected.hex``  ``pc_data``                 Output words, in order
``setup.hex``     address, data               Register writes before the traffic
``counters.hex``  address, expected value     Register reads after the traffic drains
================  ==========================  ==========================================

A phase begins with the block idle. The bench applies ``setup.hex`` through
the register port and reads back every address that it wrote (settings
masked to their width, ``CONTROL`` to the built engines, counters 0, read-only
and unmapped addresses unchanged). It then drives the streams, compares every
output word, waits until all expected words have left and 64 ``clk`` cycles
more, and reads every entry of ``counters.hex`` (the nine counters and
``STATUS``). A phase that ends without a reset ends with an equal pair of
markers, so the next phase starts from a clean join.

1.4 Stimulus and comparison
---------------------------

The stream drivers hold valid and data until the word is taken and insert
gaps only between words. Gaps and ``pc_ready`` low cycles are drawn from
fixed-seed generators in the bench, so every run is repeatable. The first
output word that differs from ``expected.hex``, or any word beyond its end,
ends the run with its index (counted from 0), the expected word and the
received word. The ``ID`` register is read after the first reset and must
hold 0x435350 in ``[31:8]``, 1 in ``[7:4]`` and an engine count of 1 to 3.

A watchdog ends the run when no word or register access has been transferred
for 150 us of simulated time, or when a run reaches 4 ms.

2. Protocol and load checks
===========================

The module ``port_protocol_checker`` watches the ports in every run. Its
checks are listed in the following table.

==========================================  ==========================================================
Check                                       Rule
==========================================  ==========================================================
Output valid held                           ``pc_valid`` stays high until ``pc_ready`` takes the word
Output data stable                          ``pc_data`` does not change while ``pc_valid`` waits
No transfer in core reset                   ``cl_ready``, ``sd_ready`` and ``pc_valid`` are low at every
                                            ``clk`` edge while ``rst_n`` is low
Acknowledge order                           ``rg_ack`` rises only while ``rg_req`` is high and falls
                                            only after ``rg_req`` has fallen (resets excepted)
Acknowledge once per request                ``rg_ack`` rises only when ``rg_req`` has risen since
                                            the last rise of ``rg_ack``, resets included
Acknowledge in register reset               ``rg_ack`` is low 1 ps after ``reg_rst_n`` falls and at
                                            every ``reg_clk`` edge while it is low
Acknowledge in core reset                   ``rg_ack`` is low at every ``reg_clk`` edge from the fourth
                                            after ``rst_n`` falls until ``rst_n`` rises
Acknowledge time                            ``rg_ack`` rises within 8 ``reg_clk`` cycles of
                                            ``rg_req`` rising and falls within 8 cycles of it falling
Read data stable                            ``rg_rdata`` does not change while ``rg_ack`` is high
==========================================  ==========================================================

The two acknowledge limits are counted from the later of the request edge
and the third ``reg_clk`` edge after both resets are high, because the
specification lets an access raised in the first cycle after a reset wait
until the synchronizers have released the logic. The limit on the rise of
``rg_ack`` applies only to a request that has not been acknowledged yet. An
access whose ``rg_ack`` has risen is complete, so a request that is still held
high after a core reset has ended must not be acknowledged again.

2.1 Read-data loads
-------------------

Each SRAM wrapper gates the clock of its read port with the read select, so
a macro's read data holds its last value between reads. The ungated macro
model drove it unknown after an unselected edge, and a read register that
loaded late, or in every cycle, then passed unknown data on. Behind the gate
such a register takes valid data, and the word comparison does not see
``rows_data`` or ``header_data`` loading in every cycle (section 2.2). Every
read-data register must therefore load in the cycle after its read and at no
other time, which assertions in the RTL check beside each register, because
the bench reads nothing inside ``dut``. They are listed in the table below,
where ``g_place[0]`` to ``g_place[31]`` are the 32 read-ahead places of the
seed queue.

==========================  ================  ==============  =========================================
Register                    Module            Gated clock     Assertions
==========================  ================  ==============  =========================================
``rows_data``               ``pixel_buffer``  ``clk_rows``    ``rows_load_after_read``,
                                                              ``rows_load_only_after_read``,
                                                              ``rows_load_on_arrival``
``header_data``             ``header_store``  ``clk_header``  ``header_load_after_read``,
                                                              ``header_load_only_after_read``,
                                                              ``header_load_on_arrival``
``g_place[i].stored``       ``seed_queue``    ``clk_place``   ``g_place[i].place_load_after_read``,
                                                              ``g_place[i].place_load_only_after_read``,
                                                              ``g_place[i].place_load_on_arrival``
==========================  ================  ==============  =========================================

The three forms check the following.

- ``*_load_after_read`` is sampled at every falling ``clk`` edge. A gated
  clock is high there exactly when its registers loaded on the rising edge
  before, and ``read_enable`` two falling edges back is the read taken on the
  rising edge before that. After every read the register's gated clock must
  be high. In the seed queue it is the place at the tail, as ``buffer_tail``
  stood at the previous falling edge, that must load.
- ``*_load_only_after_read`` is the converse. A gated clock that is high at a
  falling edge needs that read, and in the seed queue that place at the tail.
- ``*_load_on_arrival`` is an immediate assertion inside the register's own
  ``always_ff`` block, so it runs on whatever clock the register is on. Every
  load needs ``read_arriving``, the unit's flag of a read in the previous
  cycle. It catches a register moved off its gated clock, which the two
  sampled checks do not see.

All three are off while the unit's core reset is low or its test enable is
high, because ``scan_mode`` opens every clock gate in one step of
``reset_core``. Which simulations carry them is given below.

==================================================  =================================================
Simulation                                          Read-data assertions
==================================================  =================================================
Sign-off ``bench`` and ``coverage`` (RTL)           All, in all twelve runs
Four-state reset simulation (Icarus, RTL)           ``*_load_on_arrival`` only, because Icarus skips
                                                    concurrent assertions
Sign-off ``gatesim`` (both netlists)                None, because synthesis drops assertions
Idle power and scan shift simulations (netlists)    None, as for ``gatesim``
Sign-off ``mutants``                                None, because Yosys reads the RTL without
                                                    assertions, so a mutant is caught only by the
                                                    word comparison and the port checks
==================================================  =================================================

Each SRAM wrapper carries two more pairs of the sampled form, on its port
clocks: ``write_edges_of_access`` and ``write_edges_only_of_access`` on
``clk_write``, and ``read_edges_of_access`` and ``read_edges_only_of_access``
on ``clk_read``. A port's gated clock must be high at a falling edge of
``clk`` exactly when its select was high one or two falling edges back, that
is, at the edge of each access and at the one unselected edge after it,
which ends the access in the macro (specification, section 4). They are off
under the same conditions and are carried by the same simulations as the
read-data assertions.

2.2 Copies with a misplaced load
--------------------------------

The script ``scripts/read_load_copy.py COPY`` copies the tracked files of the
repository to ``build/read_load/COPY`` and makes one edit in the RTL there,
which must match exactly once. The bench was run on each copy as sign-off
runs it, with ``signoff run signoff/cluster_splitter.toml --only bench --out
build/signoff/bench`` from the copy's folder. To see what the word
comparison finds alone, the same Verilator build was repeated with
``--no-assert`` and its twelve runs were run on it, as a diagnosis outside
any check. The results are listed below.

=======================  ======================================  ====================================  ===============================
Copy                     Edit                                    Bench                                 Bench without assertions
=======================  ======================================  ====================================  ===============================
``rows_every_cycle``     ``rows_data`` clocked by ``clk``        12 of 12 runs fail on                 12 of 12 runs pass
                                                                 ``rows_load_on_arrival`` at 231 ns
``rows_arrival_held``    ``read_arriving`` of the pixel buffer   11 of 12 fail on                      12 of 12 pass
                         stays set after the first read          ``rows_load_only_after_read``
                                                                 (``idle`` has no read and passes)
``rows_late``            Row gate enabled by a second stage      11 of 12 fail on                      11 of 12 fail on an output word
                         after ``read_arriving``, with the unit  ``rows_load_after_read``
                         gate kept open for it
``header_every_cycle``   ``header_data`` clocked by ``clk``      12 of 12 fail on                      12 of 12 pass
                                                                 ``header_load_on_arrival``
``header_arrival_held``  As ``rows_arrival_held``, in the        11 of 12 fail on                      12 of 12 pass
                         header store                            ``header_load_only_after_read``
``header_late``          As ``rows_late``, in the header store   11 of 12 fail on                      11 of 12 fail, 8 on an output
                                                                 ``header_load_after_read``            word, 1 on a counter and 2 on
                                                                                                       the watchdog
``places_every_cycle``   The 32 places clocked by ``clk``        12 of 12 fail on                      11 of 12 fail on an output word
                                                                 ``g_place[0].place_load_on_arrival``
``places_arrival_held``  As ``rows_arrival_held``, in the seed   11 of 12 fail on                      11 of 12 fail on an output word
                         queue                                   ``g_place[1]``, ``[2]``, ``[9]``,
                                                                 ``[10]`` or ``[24]``
                                                                 ``.place_load_only_after_read``
``places_late``          Place gates enabled by a registered     11 of 12 fail on                      11 of 12 fail on an output word
                         copy of ``buffer_load``                 ``g_place[0].place_load_after_read``
=======================  ======================================  ====================================  ===============================

The three place copies were run again with the assertions on the queue of
32 read-ahead places (commits ``fb69c63`` and ``c2bf8e1``, the same results),
which gave the third column. In
``places_arrival_held`` and ``places_late`` the ``idle`` run, which reads no
seed, passes. Their last column comes from the earlier queue of three places
and was not repeated.

Two more copies remove the unselected edge after an access, which the
macro's simulation model does not need, so that only the port assertions
can show it. Each was run once as above, with the assertions on.

=============================  ======================================  ====================================
Copy                           Edit                                    Bench
=============================  ======================================  ====================================
``header_read_no_extra_edge``  ``read_last`` of ``sram_256x32`` held   11 of 12 runs fail on
                               at 0                                    ``u_header_store.u_sram``
                                                                       ``.read_edges_of_access``
``banks_write_no_extra_edge``  ``write_last`` of ``sram_512x32`` held  11 of 12 fail on
                               at 0 (pixel banks and seed queue)       ``write_edges_of_access`` of pixel
                                                                       bank 0 or the low seed memory
=============================  ======================================  ====================================

The every-cycle copies fail at 231 ns, the first ``clk`` edge after the core
reset is released, and the others soon after the first read of a run (13,872
to 14,034 ns in ``workload``). Each of the nine assertions, three forms in
three units, is the first failure in at least one copy. Four copies pass every run with the
assertions off, because the held read data equals what the register took in
the cycle after the read, so only the assertions show them. The RTL as
committed passes all twelve runs (run b1 of section 7).

3. Runs
=======

The twelve runs are listed below with their traffic, what each checks beyond
the comparison of every word and counter, and the design-review findings that
each covers. Gaps are given as the share of cycles in which a driver offers
no word, and output stalls as the share of cycles with ``pc_ready`` low.

================  ======================  ==============================================================  ==============
Run               Traffic                 Checks                                                          Findings
================  ======================  ==============================================================  ==============
``workload``      no gaps, no stalls      Sustained rate, ``FIGURE cluster_interval_cycles`` and          R3, R9
                                          ``FIGURE split_engines``, busy bit of every engine seen
``idle``          none for 4,000 cycles   ``pc_valid`` stays low, settings and counters read back         R3
``latency``       one cluster at a time   ``FIGURE latency_cycles``, worst case over the run, including   R3
                                          one-word clusters with four seeds
``backpressure``  30 % gaps, 40 % stalls  Seed queue full at 512 seeds and pixel buffer full at 256       R3
                  and long stalls         windows, read from ``STATUS``
``limits``        10 % gaps, 20 % stalls  Eviction, overflow and window limits against the model, and     R1, R7, R8
                                          the momentum list of a full candidate window
``markers``       5 % gaps, 10 % stalls   Seed stream an event ahead, lost markers, event wrap            R2, S1, S2
``registers``     10 % gaps, 10 % stalls  Access during traffic, engine toggles, all-disabled stall,      R3
                                          settings between phases, read-only and unmapped addresses
``split``         5 % gaps, 10 % stalls   Eight settings of threshold, scale and radius on dense          R7, S3
                                          multi-seed clusters
``reset_core``    10 % gaps, 20 % stalls  ``rst_n`` alone in mid-traffic and mid-access, first cycle      R4, S1
                                          after it, sweep over a transfer, sweep over an event,
                                          release with ``scan_mode`` high, request held over the
                                          reset past its acknowledge
``reset_reg``     10 % gaps, 20 % stalls  ``reg_rst_n`` alone in mid-traffic and mid-access, first        R4, S4
                                          cycle after it, sweep over a transfer
``reset_both``    20 % gaps, 30 % stalls  Both resets from a random point, first cycle after them,        R4
                                          sweep over a transfer
``seeds``         no gaps, no stalls      Four matched seeds in every cluster, ``FIGURE                   N1, N2, N11
                                          four_seed_interval_cycles``, latency with 0 to 16 seeds of
                                          earlier modules ahead, at most 44 cycles for every window
                                          and at most three more than with none ahead, ``FIGURE
                                          seeds_ahead_latency_cycles`` and ``FIGURE
                                          seeds_ahead_extra_cycles``, at most 44 cycles for every
                                          window of a module with 8 to 16 seeds queued, ``FIGURE
                                          module_windows_latency_cycles``
================  ======================  ==============================================================  ==============

Findings R5, R6, R10 and R11 concern synthesis, scan and layout, and are
covered by the flow checks named in the design review, not by the bench.

3.1 Workload
------------

The workload offers 1,000 clusters with up to four seeds each as fast as the
block takes them, with ``pc_ready`` always high. Its cluster-size and
seed-count distribution is written by the generator beside the case
(``tests/cases/workload/distribution.txt``): 14.8 pixels and 1.95 seeds per
cluster on average, and 5 % of clusters with 36 to 64 pixels. The cluster
interval is the mean number of cycles between accepted clusters (markers
excluded) over the second half of the run, after the pixel buffer has filled,
so that it measures the engines and not the input. This run is also the power
workload.

While the traffic runs, the bench reads ``STATUS`` back to back (about 380
reads). Every read must have its reserved bits at 0 and no busy bit of an
engine that is not built. Because the engines limit the rate in this run, each
built engine must be seen busy in at least one read.

3.2 Latency
-----------

The latency run drives one event at a time. The seeds of the event and its
seed marker are accepted first, then each cluster is offered alone once the
output has been quiet for 200 cycles, and finally the cluster marker. The
latency of a cluster is the number of ``clk`` cycles from the cycle in which
its last word is accepted to the cycle in which its first piece word is
transferred. Clusters with no piece are not counted. The worst latency over
the run is printed as ``FIGURE latency_cycles``, and only this run prints it.
Sign-off holds it to the 44 cycles of the interface specification, section
3.4.

The case holds five events of eight clusters with 0 to 4 seeds, of which ten
have four seeds and nine of those are full windows, and a sixth event of eight
clusters of one pixel word with four seeds each. The last event gives the
worst case without contention, because a long cluster hides the match step
behind its pixel words and a cluster of one pixel word does not. No cluster of
that event has a seed of another module ahead of its own. In the first five
events a seed of the next module number follows about three clusters in ten,
so eight clusters have one such seed ahead, and they are held to the same
limit.

3.3 Backpressure
----------------

The run first offers seeds alone until ``sd_ready`` has been low for 200
cycles, and ``STATUS`` must then show 512 seeds and no window. It then offers
clusters with ``pc_ready`` low until ``cl_ready`` has been low for 200 cycles,
and ``STATUS`` must show 256 windows. The rest of the run has random gaps,
random output stalls and stalls of 256 to 1,023 cycles.

3.4 Markers
-----------

The bench holds the cluster stream back so that the clusters of each event
are offered only after the seed stream has passed the marker of the next
event. The hold ends early when the seed stream has ended or ``sd_ready`` has
been low for 200 cycles, so that a full seed queue cannot stop the run. The
case drops a seed marker and a cluster marker, places events without seeds
between events with seeds, and wraps event numbers past 255.

3.5 Registers
-------------

Phase 0 disables every engine after 300 cycles of traffic. After 400 cycles
of drain no cluster or piece word may leave for 1,500 cycles, the busy bits of
``STATUS`` must read 0 and traffic must still be held, and the engines are then
enabled again. Twelve rounds follow, each reading ``STATUS`` (reserved bits 0,
at most 256 windows and 512 seeds, no busy bit of an engine that is not built)
and one counter (16 bits, never decreasing, never above its final value), and
writing an engine mask that keeps at least one built engine enabled. Phases 1
to 3 change the settings while idle, with junk in unused bits and writes to
``ID``, ``STATUS`` and unmapped addresses. After the last phase the bench
writes every read-only and unmapped address it uses (0x018, 0x01C, 0x044,
0x080, 0x100 and 0xFFFC) and reads them back, and writes every counter and
reads it back as 0.

3.6 Resets
----------

``reset_core`` and ``reset_both`` run their phases in pairs. The first phase
of a pair uses settings other than the reset values and is cut by the reset
(``rst_n`` alone, or both resets) once a third or two thirds of its output has
left, or at a random word for ``reset_both``, plus 0 to 15 cycles. The words
that left before the reset are then a prefix of its expected stream. The
second phase has an empty ``setup.hex``, so it runs at the reset values, its
first cluster and seed words are offered in the first ``clk`` cycle after the
reset, and it is compared in full. In the first pair a read of ``THRESHOLD``
is in flight when the reset starts, and in the second a read is raised in the
first ``reg_clk`` cycle after it. Both must return the value the
specification gives, and the settings must read their reset values after the
phase.

``reset_reg`` runs complete phases, because the register reset does not touch
core traffic. During each phase it cuts a ``STATUS`` read, a write of
``THRESHOLD`` with the value it holds (early) and a write of ``CONTROL``
(after the acknowledge) with ``reg_rst_n``, and pulses it once with no access
in flight. A read is raised in the first ``reg_clk`` cycle after each pulse.

After the phases each reset run sweeps its reset over a register transfer.
A write of 0xA to ``THRESHOLD`` (holding 0x5) and then a read are started, and
the reset begins 3.1 ns plus 0, 1, 2 and so on ``clk`` periods after
``rg_req`` rises, up to two periods past the fall of ``rg_ack`` of an
undisturbed transfer. The expected outcome of each step is given below.

==============  =====================================  ==========================================
Reset           Access acknowledged before release     Access not acknowledged before release
==============  =====================================  ==========================================
``rst_n``       Read returns 0x5; ``THRESHOLD`` 3      Acknowledged after the reset; read returns
                                                       3; a write leaves 0xA
``reg_rst_n``   Read returns 0x5; a write leaves 0xA   Abandoned; ``THRESHOLD`` holds 0x5 or 0xA;
                                                       the access repeated then completes
Both            Read returns 0x5; ``THRESHOLD`` 3      Abandoned; ``THRESHOLD`` 3
==============  =====================================  ==========================================

``reset_core`` then sweeps ``rst_n`` over the path of one event through the
block. The lead-in case holds six clusters of one event (two full windows,
four and five matches, a cluster without seeds) and both markers, and runs at
the reset values. It is run once undisturbed, which gives the number of
``clk`` cycles from its first offered word to its last output word. In each
step it is then offered again without gaps and cut by ``rst_n`` 1.3 ns after
the ``clk`` edge that raises its first valid, plus 0, 1, 2 and so on cycles,
up to three cycles past that length (127 steps at present). Odd steps hold
``pc_ready`` low during the lead-in, so that the reset also meets words that
wait at the output. The words that left before the reset must be a prefix of
the lead-in's expected stream. After each reset a second event of eight
clusters is offered from the first ``clk`` cycle and compared in full, with
its counters and ``STATUS``.

Then ``reset_core`` releases ``rst_n`` once with ``scan_mode`` low and once
with it high, with the block idle. Because ``scan_mode`` bypasses the two-flop
reset synchronizer, ``cl_ready`` and ``sd_ready`` must both be high exactly two
``clk`` edges sooner in test mode (at present after the first edge instead of
the third). ``scan_en`` stays low, and the settings must read their reset
values afterwards.

Last, ``reset_core`` holds a register request over a core reset. The
requester may keep ``rg_req`` high for any time after ``rg_ack`` rises, and
an access whose ``rg_ack`` has risen is complete. It is not performed again,
and ``rg_ack`` does not rise again until ``rg_req`` has fallen and risen. An
access that was not acknowledged before the reset is performed after the core
leaves it. In each step ``THRESHOLD`` is first set to 0x5, and then a read of
it or a write of 0xC is raised. ``rst_n`` falls 1.3 ns after a ``clk`` edge,
0 to 3 ``clk`` cycles after each of the first four ``reg_clk`` edges of the
request, or 0 to 4 ``reg_clk`` cycles after ``rg_ack`` rose. It stays low for
500 ns or 200 ns, which gives 84 steps. The requester keeps ``rg_req`` high
until 14 ``reg_clk`` cycles after it sees ``rg_ack`` and 4 cycles after
``rst_n`` rises. It then drops ``rg_req`` and, as soon as ``rg_ack`` is low,
reads ``ID`` and writes 0x9 to ``RADIUS``. Each step is judged as in the
table below, where an access counts as acknowledged before the reset when
its ``rg_ack`` rose before ``rst_n`` rose.

==========================  ==========================================================
Check                       Expected
==========================  ==========================================================
Acknowledges while held     Exactly one
Held read                   0x5 when acknowledged before the reset, else 3
``ID`` read at once         The value read after the first reset (0x43535011 with one
                            engine)
``THRESHOLD`` afterwards    0xC after a write acknowledged after the reset, else 3
``RADIUS`` afterwards       0x9, so the write that followed was performed
==========================  ==========================================================

The protocol checks of section 2 run throughout, so a second acknowledge
while ``rg_req`` is held, or one after it has fallen, fails at once. The run
prints how many steps were acknowledged before ``rst_n`` fell, while it was
low, and after it rose. On the RTL of section 7.3 a reset in the first two
``reg_clk`` cycles of the request mostly gives the last class, and in the
third or fourth cycle the acknowledge mostly rises in the three-edge window of
the interface specification, section 5, which 32 of the 84 steps reached.

3.7 Four-seed rate and seeds ahead
----------------------------------

The ``seeds`` run has five phases at the reset settings, with no gaps and no
output stalls. Every cluster of phases 0 to 3 matches exactly four seeds,
which the generator checks against the model.

Phase 0 offers one event of 40 clusters of exactly 31 pixel words (windows of
40 to 64 pixels, padded with repeated positions and empty slots), then 200
clusters of one or two pixel words in events of 8 to 24 clusters. A quarter of
the modules hold two windows, so a window also meets four seeds that lie
outside it. The long clusters form one event because a marker word inside the
stretch would add a cycle of input. The interval of each stretch is the mean
number of cycles between its cluster words at the output, from its first
window to its last. It is taken at the output because the short clusters
arrive faster than the engines take them. Each interval must be at most
``32 / N`` cycles, with N read from ``ID[3:0]``. Windows with more words than
that (31 pixel words with two or three engines) are held to one cycle per
word instead, which is all the input takes. The larger interval is printed as
``FIGURE four_seed_interval_cycles``.

Phase 1 drives one event at a time as the latency run does, with the event's
seeds and seed marker accepted first and each cluster offered alone. The
first cluster of an event is offered 100 cycles after the event's last seed
word was accepted, and each later one after the output has been quiet for 200
cycles, so the block is idle and the seeds are queued. Each of
its 17 events holds a cluster of one pixel word and a full window, both with
four seeds, in alternating order. Ahead of each cluster's own seeds the seed
stream holds 0 to 16 seeds of modules without a window, one count per event,
spread over one or more modules. The bench counts these seeds ahead from the
case, as the seeds of the event whose module lies above that of the event's
previous window and below the window's own.

Phase 2 is driven in the same way. Each of its 15 events holds one cluster
of one pixel word with four seeds of its module M. In the first three, 8, 12
or 16 seeds of modules M-3, M-2 and M-1, at least two of each, stand ahead.
Each of the other twelve belongs to one bit b of the module number, 0 to 11.
Its module M has bit b set, and 16 seeds stand ahead whose modules share the
bits of M above b, have bit b clear and lie less than 2^b below M, so that
bit b alone places them below M. For bit 6, a window of module 3314 waits
behind seeds of modules 3250 to 3263. Half of the seeds ahead cross the
window itself, so that only the module comparison keeps them out of the
match.

Seeds of earlier modules that wait in an idle block compete with nothing, so
they are not contention, and the latency limit of 44 cycles holds with up to
16 of them ahead. Once phase 2 has drained, every window of phases 1 and 2
must have a latency of at most 44 cycles. The run also fails when the two
phases hold no window without seeds ahead, none with 16, or one with more
than 16. The worst latency over both phases is printed as ``FIGURE
seeds_ahead_latency_cycles``, which sign-off holds to 44 cycles, and the
worst latency without seeds ahead is printed for each cluster length.

The 44-cycle limit leaves room for a drop that stops early in one read-ahead
place. Every window of phases 1 and 2 with 1 to 16 seeds ahead is therefore
also compared with the worst window of the same number of words without
seeds ahead, and may take at most three cycles more, which is the bound of
the block specification, section 3. A window whose length has no such
reference fails the run. The largest difference is printed as ``FIGURE
seeds_ahead_extra_cycles``.

Phase 3 is driven as phase 1, and each of its ten events holds the windows
of one module M. These are two to four clusters of one pixel word in row
bands 40 pixels apart, offered in the order of the bands. The seed stream of
the event holds 0, 8 or 16 seeds of modules M-3 to M-1 (at least two of each
when there are any), then four seeds for each window of M in window order,
and then either one seed of module M+1 or the seed marker alone. Every seed
of M therefore lies inside its own window and outside the others, and half of
the seeds ahead cross one of the windows of M. The nine combinations of 8, 12
or 16 seeds of M with 0, 8 or 16 ahead appear once each, taking the two
endings in turn, and 16 with 16 appears once more with the other ending. All
the seeds of a module are queued before its first window arrives, and while
the block is idle they compete with nothing, as the seeds ahead do.

Every window of phase 3, the first of its module and each later one, must
have a latency of at most 44 cycles. The bench prints one line per window
with the seeds of its module in the event, the seeds of earlier modules ahead
of them (0 for a later window), whether it is the first window of the module,
and its latency. A window over the limit fails the run with these counts. The
run also fails when the phase holds no first window with 16 seeds of its
module and 16 ahead. The worst latency over the phase is printed as ``FIGURE
module_windows_latency_cycles``, which sign-off holds to 44 cycles. The
windows of phase 3 take no part in the judgement of phases 1 and 2 or in its
two figures.

Phase 4 checks the first window that the matcher takes after a pair of
markers, when no seed has moved in the queue since that pair. It holds eight
pairs of events, driven one pair at a time: both events' seeds and seed
markers are accepted first, the pair's cluster words follow 100 cycles after
the last seed word, one a cycle, and the next pair starts once the output is
quiet. In the second event of each pair, seeds of lower modules stand ahead
of the window's own (1 to 16 of them, from 1 to 8 seeds of the window's
module in one or two windows), and the first event is empty, holds a window
of a lower or a higher module, or holds seeds of a module without a window.
The first pair is the smallest such case: one seed of module 190 ahead of
two seeds of module 200 that both cross the window of module 200, which must
give two pieces. The second holds four seeds of module 100, four of 103 and
five of 104 for two windows of module 104. The pairs are judged only by the
output words against the model, like every phase. One seed ahead with one
seed of the window's module cannot show a drop of too many places, since
the marker follows it, so no pair has that shape.

3.8 Momentum list
-----------------

The last event of the ``limits`` case checks the momentum order of a full
candidate window. The matcher keeps its entries in a list ranked by momentum
and places each new seed in it. Its sixteenth place is filled only when a
seed loads into a window that then holds 16 entries, as the sixteenth seed or
by an eviction. Each of modules 700 to 705 queues 16 to 20 seeds whose
column slopes give every seed a known place on arrival. The seed under test
is the one that ranks last when the module's windows are dispatched. Its
crossing lies in a corner pixel of three or four windows, which it matches
alone or with one or two other seeds of the module. Each of those seeds
crosses a pixel of its own, two rows from any other, so every matched seed
owns a piece, and a seed missing from the list or listed twice changes the
output words. The first window of each module also holds the last seed to
arrive, so that it cannot be dispatched before the list is complete.

The table gives each module's arrival order, with seeds numbered from 0 in
arrival order.

======  =====  ==============================================  ======  ======================
Module  Seeds  Arrival order                                   Tested  Others in its windows
======  =====  ==============================================  ======  ======================
700     16     Each seed ahead of every held one               0       15; none; 1, 2; 7, 11
701     16     As 700, then seed 15 in place 14, ahead of      0       15; none; 1
               seed 0 at the same absolute slope by its
               lower track
702     16     As 700, then seed 15 in place 7                 0       15; none; 1, 14
703     20     Each seed behind every held one, then four      15      19; none; 13, 14
               evictions of places 0 to 3, new seed first
704     18     Each seed ahead of every held one, two          2       17; none; 3, 10; 15, 16
               evictions of place 15
705     17     As 700 to seed 14, seed 15 last, then an        15      16; none; 1
               eviction of place 14 with the new seed in
               place 7
======  =====  ==============================================  ======  ======================

The patch ``tests/faults/rank_order_last.patch`` (``patch -p1`` from the
project root) is a deliberate test bug in ``seed_matcher``, listed as a
planted fault in the sign-off configuration, whose ``faults`` check (run by
``make ci``) requires the ``limits`` run to fail with it. It fills the last
place of the list from place 13 of the list that the new seed enters, instead
of place 14, so the seed that should rank last is lost and another is listed
twice. With it applied, the other eleven runs pass and the ``limits`` run
fails at the first window of module 700, after the 135 words of the case
ahead of this event have matched:

.. code-block:: text

   BENCH FAIL limits case at 22161.838 ns: output word 135: expected 8af333ee68000000, got 8af333ee28000000

The cluster word shows one piece where the model gives three, because seed 0
is missing. A case that holds only one of the six modules also fails the
patched run at that module's first window, for each of the six.

4. Figures
==========

The runs print the figures below, which sign-off reads.

==================================  ========  =================================================
Figure                              Run       Meaning
==================================  ========  =================================================
``cluster_interval_cycles``         workload  Mean cycles between accepted clusters
``split_engines``                   workload  ``ID[3:0]``
``latency_cycles``                  latency   Worst cycles from last cluster word to first piece
``idle_start_ns``, ``idle_end_ns``  idle      Window without traffic, for the idle power
``four_seed_interval_cycles``       seeds     Larger mean interval of the two four-seed stretches
``seeds_ahead_latency_cycles``      seeds     Worst latency with 0 to 16 seeds of earlier
                                              modules ahead
``seeds_ahead_extra_cycles``        seeds     Most cycles that a window with 1 to 16 seeds ahead
                                              takes over the worst of its length with none ahead
``module_windows_latency_cycles``   seeds     Worst latency over the windows of modules with 8
                                              to 16 seeds queued, first windows included
==================================  ========  =================================================

5. Four-state reset simulation
==============================

The script ``scripts/reset_xcheck.sh`` (``make xcheck``) simulates the RTL of
``design.json`` in Icarus Verilog 13 with ``-g2012``, together with the kit's
functional cell models (``-DFUNCTIONAL``, no unit delay) for the clock gates
and the kit's OpenRAM models for the macros. The small bench
``tests/xcheck/reset_xcheck_tb.sv`` starts from the simulator's unknown state,
holds every input other than the clocks unknown, applies both resets for 200
ns from 1 ns, and releases them. At the release ``cl_valid``, ``sd_valid``,
``rg_req``, ``scan_en``, ``scan_en_reg`` and ``scan_mode`` go low, while every
data input and ``pc_ready`` stay unknown. From 100 ns into the reset until 800
``clk`` cycles after it, ``cl_ready``, ``sd_ready``, ``pc_valid`` and
``scan_out`` are sampled at every falling ``clk`` edge and ``rg_ack`` at every
falling ``reg_clk`` edge, and none may be X or Z. A read of ``ID`` then must
be acknowledged and return 0x435350 in ``[31:8]``, which shows that the
simulation left reset. The script prints one ``XCHECK PASS`` or ``XCHECK
FAIL`` line and exits nonzero on a failure.

Icarus reads the RTL directly once concurrent assertions are skipped
(``-gsupported-assertions``), so no synthesized netlist is needed. The OpenRAM
models use their memory array before its declaration, which Icarus rejects, so
the script moves the declaration up in run-time copies under
``build/xcheck/``. Note that RTL simulation takes the ``else`` branch of an
``if`` whose condition is unknown, so this check can miss an unknown that only
the gate-level logic would pass on. It finds a register behind a control
output that the resets leave unknown, and the gate-level runs of sign-off
judge the netlists from random start states.

``scripts/reset_xcheck.sh --broken`` runs the same bench on a copy of the RTL
whose seed queue write pointer has lost its reset. ``make xcheck`` runs both
and requires the copy to fail on unknown samples. The results are given below.
Both were run again with ``scan_en_reg`` connected and the read-data
assertions in the RTL, with the same outcome.

================  =======  ====================================================
RTL               Verdict  Output
================  =======  ====================================================
As built          pass     ``XCHECK PASS``, about 10 s with the build
Lost reset copy   fail     ``sd_ready`` unknown from the third ``clk`` edge
                           after the release, 797 unknown samples
================  =======  ====================================================

6. Mutants
==========

The mutant check of sign-off was run with its default draw and with
``--seed 2``. Each draw leaves the survivors listed below. For the reasons
given, none of them changes a value at a port while the block is used as the
specification requires, so no bench run can catch them. The reasons come from
the logic that the mutant report names, not from a proof, and the survivors
are kept here as known weaknesses of the bench.

=====  ====================================================  ==================================================
Draw   Mutant                                                Reason it cannot be caught
=====  ====================================================  ==================================================
1      Unit clock gate enable of engine 0 stuck at 1         The gate only stops the clock of registers that
                                                             hold their value, so the change raises the idle
                                                             power and nothing else
1      ``rows_odd_stage`` of the seed matcher never reset    The register is loaded in every cycle from a
                                                             stage that is reset, and the unit clock runs
                                                             during reset, so the register holds its reset
                                                             value from the first ``clk`` edge of any reset
                                                             of the minimum length
2      Unit clock enable of the output stage stuck at 1      As for the engine clock gate, power only
1      ``read_last`` of pixel bank 3 never reset             While its value is unknown the port gate may
                                                             pass an unselected edge, which loads the
                                                             selected value 0, and the unit clock runs during
                                                             reset, so the register is 0 before the first
                                                             access
1      ``read_last`` of the header store stuck at 0          The read port loses its unselected edge after a
       (control set)                                         read, which the macro's model does not need; the
                                                             port assertions of section 2.1 catch it in the
                                                             bench (copy ``header_read_no_extra_edge``), but
                                                             the mutant check reads the RTL without them
=====  ====================================================  ==================================================

The event sweep of section 3.6 cuts the core reset in every cycle of a
cluster's path, including the cycle in which ``rows_odd_stage`` is set, and
the mutant still passes, as the reason above predicts. Three other survivors
were answered by the bench. The ``STATUS`` reads of the workload (section 3.1)
catch the busy bit of engine 0 stuck at 0 (draw 1), the relative seeds-ahead
check of section 3.7 catches bit 6 of the window's module stuck at 0 in the
below compare of one read-ahead place of the seed queue (draw 1), and the
test-mode reset release of section 3.6 catches ``scan_mode`` stuck at 0 in
the core reset synchronizer (draw 2). The same bypass in the ``reg_clk``
reset synchronizer has no bench check, because its effect on ``rg_ack``
timing depends on the handshake synchronizers, which the specification does
not time.

Neither draw holds the fault of section 3.8 in the matcher's momentum list.
It is planted by sign-off's ``faults`` check and caught by the ``limits``
run.

The compare mutant changes only the latency. When its place holds a seed
whose module lies less than 64 below a window's module with bit 6 set, the
drop of earlier-module seeds stops at that place, and the window takes one
or two cycles more. Such a window stays inside the 44-cycle limit, but it can
take four cycles more than a window of its length with none ahead (section
7.5).

7. Results
==========

The runs were built as sign-off builds them (Verilator 5.046, ``--timing``,
``--x-initial unique``) and run against the RTL with ``SPLIT_ENGINES`` = 1 as
it stood when this document was written. Every run passes from a random start
state, from all ones and from all zeros. The table gives each run's wall time
on one thread from the random start, with three runs at a time on a shared
machine, and its simulated time.

================  =======  =========  ==========  ==========================================
Run               Verdict  Wall time  Simulated   Figures
================  =======  =========  ==========  ==========================================
``workload``      pass     0.52 s     208 us      ``cluster_interval_cycles`` 15.2,
                                                  ``split_engines`` 1
``idle``          pass     0.10 s     75 us       ``idle_start_ns`` 13807, ``idle_end_ns`` 63704
``latency``       pass     0.25 s     178 us      ``latency_cycles`` 37
``backpressure``  pass     0.31 s     132 us
``limits``        pass     0.03 s     32 us
``markers``       pass     0.08 s     40 us
``registers``     pass     0.41 s     231 us
``split``         pass     0.35 s     206 us
``reset_core``    pass     1.73 s     1.38 ms
``reset_reg``     pass     0.22 s     236 us
``reset_both``    pass     0.33 s     201 us
``seeds``         pass     0.34 s     277 us      ``four_seed_interval_cycles`` 32.0,
                                                  ``seeds_ahead_latency_cycles`` 40,
                                                  ``seeds_ahead_extra_cycles`` 3
================  =======  =========  ==========  ==========================================

The ``limits`` row was measured again in the bench of ``.ci/run`` at commit
``3ea3c1f``, after the event of section 3.8 was added to its case. The
twelve runs take 4.7 s together. Sign-off counted 5.2 s for all twelve
(three at a time, on a shared machine) against the 40 s allowed, and most of
that is the event sweep of ``reset_core``. The workload gives 15.2 engine
cycles per cluster against the limit of 32, and the latency run gives 37
cycles against the limit of 44.

With all twelve runs, the mutant check passes with its default draw. It
catches 29 of 30 mutants over all modules (85% required) and 20 of 20 in
control logic (70% required), after two mutants of each set were proved
equivalent and one was set aside by the rule for RAM pins. The one survivor is
the missing reset of ``rows_odd_stage`` in section 6. The unit clock gate of
engine 0 was not drawn this time, and the draw with ``--seed 2`` was not
repeated. Coverage reaches 99.0% of lines (616 of 622) and 99.0% of branches
(295 of 298) against 90%. What is not reached is the ``default`` item of two
state machines, in the seed matcher and the split engine, and the engine's
move from hand-off straight to the next load.

7.1 After the SRAM port clock gates
-----------------------------------

The RTL that added ``scan_en_reg`` and the clock gates of the SRAM ports
was run again with the bench connecting ``scan_en_reg`` and with the
read-data assertions of section 2.1, in two sign-off runs in one clone on
three cores of a shared machine. Gate-level simulation (``gatesim``) was not
run, because it reads the netlists of flow variant ``base``, which were not
built for this RTL. The results are listed below.

Run b1 is ``signoff run signoff/cluster_splitter.toml --only
lock,design,bench --out build/signoff/b1`` and run b2 is ``signoff run
signoff/cluster_splitter.toml --only mutants,coverage --out
build/signoff/b2``. Both end ``SIGNOFF PARTIAL`` with every check that they
ran passing.

=====  ================================  ==================================================
Run    Checks                            Result
=====  ================================  ==================================================
b1     ``lock``, ``design``, ``bench``   Pass, 16 of 16 bench items. Every figure equals
                                         the table above, and the twelve runs took 3.2 s.
b2     ``coverage``, ``mutants``         Pass. Coverage 99.04% of lines (619 of 625) and
                                         98.99% of branches (295 of 298), with the same
                                         three places unreached as above. Mutants 29 of
                                         30 over all modules and 20 of 20 in control
                                         logic.
=====  ================================  ==================================================

In run b2 two mutants of the first set and three of the control set were
proved equivalent. One of the first set, the read select of pixel buffer
bank 0 stuck at selected (``sram_512x32.sv``), was set aside by the rule for
RAM pins, because the gated port clock has no edge while the select is low.
The one survivor is again the missing reset of ``rows_odd_stage``, so the
RTL change and the assertions left the mutant figures as they were. The
assertions themselves play no part in the mutant check (section 2.1).

7.2 After the unselected edge of the SRAM ports
-----------------------------------------------

The RTL that gives each SRAM port one unselected edge after each access,
with the port assertions of section 2.1, was run in the same way, in a clone
of the merged branches (runs b3, ``--only design,bench``, and b4, ``--only
mutants,coverage -j 3``). Both end ``SIGNOFF PARTIAL`` with every check that
they ran passing.

=====  ================================  ==================================================
Run    Checks                            Result
=====  ================================  ==================================================
b3     ``design``, ``bench``             Pass, 16 of 16 bench items, every figure as above.
b4     ``coverage``, ``mutants``         Pass. Coverage 99.07% of lines (639 of 645) and
                                         99.02% of branches (303 of 306). Mutants 28 of 30
                                         over all modules (93.3%, 85% required) and 19 of
                                         20 in control logic (95%, 70% required), after two
                                         and three mutants were proved equivalent and one
                                         was set aside by the rule for RAM pins.
=====  ================================  ==================================================

Besides the missing reset of ``rows_odd_stage``, two new survivors are the
missing reset of a ``read_last`` register and a ``read_last`` held at 0,
listed with their reasons in section 6. The second is caught by the port
assertions in the bench (section 2.2), which the mutant check does not
carry.

In phase 0 of ``seeds`` the clusters of 31 pixel words leave exactly every
32.0 cycles, which is the input rate, so the limit of 32 is met with no
margin. The clusters of one or two pixel words leave every 25.0 cycles, which
is the engine's own interval for four seeds.

In phase 1 every seed ahead adds exactly one cycle to the latency of a
cluster of one pixel word, from 37 cycles with none to 53 with 16. A full
window takes 33 cycles with none ahead, hides the first six seeds behind its
eleven pixel words and reaches 43 cycles with 16. The table gives selected
latencies, each against the limit of 44 cycles. Section 7.3 gives the
failures that follow.

===========  ==============  ===========
Seeds ahead  One pixel word  Full window
===========  ==============  ===========
0            37              33
4            41              33
6            43              33
7            44              34
8            45              35
12           49              39
16           53              43
===========  ==============  ===========

A cluster of one pixel word with four seeds and none ahead (37 cycles) is
the slowest case without contention. It takes four cycles more than a full
window with four seeds, because a full window hides the match step behind its
pixel words. The latency run therefore holds eight such clusters. Without
them its figure was 33 cycles, set by full windows, which understated the
worst case.

7.3 Held requests and seeds ahead
---------------------------------

The held-request sweep of section 3.6 and the seeds-ahead judgement of
section 3.7 were first run on the RTL of commit ``374bc76``, in which a
request held over a core reset is performed and acknowledged again and every
seed ahead costs one cycle. The run was ``signoff run
signoff/cluster_splitter.toml --only design,bench -j 4 --out
build/signoff/old``, on four cores. It ends ``SIGNOFF FAIL`` with 14 of 16
bench items passing, and the ten other runs pass as before. The results are
listed below.

================  =======  ==============================================================
Run               Verdict  Result
================  =======  ==============================================================
``reset_core``    fail     108 errors, all in the held-request sweep. Each of the 52 steps
                           acknowledged before ``rst_n`` rose fails, and the 32 steps
                           acknowledged after it pass.
``seeds``         fail     12 errors. Windows of one pixel word take 45 to 53 cycles with
                           8 to 16 seeds ahead in phase 1, and 45, 49 and 53 cycles with
                           8, 12 and 16 in phase 2.
================  =======  ==============================================================

In the sweep the held request is performed again after the reset. With 30
steps the second acknowledge rises while ``rg_req`` is still held, and in the
others it answers the read of ``ID`` that follows, which returns the value of
``THRESHOLD``. A write acknowledged before the release leaves 0xC in place of
the reset value. The first lines of the failures were:

.. code-block:: text

   BENCH FAIL 1330907.300 ns protocol: rg_ack rose again without a new request since the last acknowledge
   BENCH FAIL reset_core held request at 1332107.300 ns: held read, 500 ns rst_n 2 reg_clk edges and
       0 clk cycles after rg_req rose: 2 acknowledges while rg_req was held
   BENCH FAIL reset_core held request at 1353357.300 ns: register 000 (held read, 500 ns rst_n 3
       reg_clk edges and 2 clk cycles after rg_req rose, read of ID right after rg_req fell):
       expected 43535011, got 00000003
   BENCH FAIL seeds seeds ahead at 334257.300 ns: phase2: latency 53 cycles with 16 seeds of
       earlier modules ahead, 2-word cluster, limit 44

The error counts by kind in ``reset_core`` were 30 second acknowledges while
held (each reported by the bench and by the protocol check), 26 writes that
left 0xC in ``THRESHOLD``, 14 reads of ``ID`` that returned 3, and 8
acknowledges after ``rg_req`` had fallen. The bench prints at most 20 lines
of each of its two sources, so the counts were taken from a local build with
that bound raised.

The register port and seed queue changes of commit ``10bb4a3`` were then
merged with these tests and run in the same way (runs ``trial``, ``--only
design,bench``, and ``trial_cov``, ``--only coverage``). Both end ``SIGNOFF
PARTIAL`` with every check that they ran passing. Mutants and gate-level
simulation were not run.

=================  ==================================================================
Run                Result
=================  ==================================================================
``trial``          Pass, 16 of 16 bench items. ``reset_core`` held 84 accesses over
                   a core reset, 21 acknowledged before ``rst_n`` fell, 31 while it
                   was low and 32 after it rose, each with one acknowledge.
                   ``seeds_ahead_latency_cycles`` is 40. A window of one pixel
                   word takes 38 cycles with one seed ahead, 39 with 2 to 15 and
                   40 with 16, and every full window takes 33. Every other figure
                   is unchanged.
``trial_cov``      Pass. Coverage 99.10% of lines (658 of 664) and 99.04% of
                   branches (309 of 312), with the same three places unreached as
                   in section 7.
=================  ==================================================================

7.4 Module bits of the seeds-ahead compare
------------------------------------------

The twelve module-bit windows of phase 2 (section 3.7) were run on the RTL
of commit ``3660952`` in one clone on four cores, as ``signoff run
signoff/cluster_splitter.toml --only design,bench -j 4 --out
build/signoff/bench_m`` and ``signoff run signoff/cluster_splitter.toml
--only mutants -j 4 --out build/signoff/mutants_m``. Both end ``SIGNOFF
PARTIAL`` with every check that they ran passing. The results are listed
below.

=============  ==============================================================
Run            Result
=============  ==============================================================
``bench_m``    Pass, 16 of 16 bench items. Every module-bit window takes 40
               cycles, and every figure is as in section 7.3, including
               ``seeds_ahead_latency_cycles`` 40.
``mutants_m``  Pass. 27 of 30 mutants over all modules (90%, 85% required)
               and 19 of 20 in control logic (95%, 70% required), after two
               and three mutants were proved equivalent and one was set
               aside by the rule for RAM pins. The draw and every verdict
               equal those of the same check with the cases before the
               module-bit windows.
=============  ==============================================================

The four survivors are the missing resets of ``read_last`` in pixel bank 3
and of ``rows_odd_stage``, ``read_last`` of the header store stuck at 0
(control set), and the compare bit of one look-ahead place, all described
in section 6. In a local copy of the RTL with one bit of the module compare
forced in all sixteen places, either the window's module bit at 0 or the
stored module bit at 1, each of the 24 forcings fails the seeds run with
windows of 53 cycles. With the cases before the change, bit 5 of the
window's module forced to 0 passed with a worst window of 43 cycles.

7.5 Seeds ahead against the same length
---------------------------------------

The relative judgement of section 3.7 was run on the RTL of commit
``a3c189f`` in one clone on four cores, as ``signoff run
signoff/cluster_splitter.toml --only design,bench -j 4 --out
build/signoff/bench_x`` and ``signoff run signoff/cluster_splitter.toml
--only mutants -j 4 --out build/signoff/mutants_x``. Both end ``SIGNOFF
PARTIAL`` with every check that they ran passing. The results are listed
below.

=============  ==============================================================
Run            Result
=============  ==============================================================
``bench_x``    Pass, 16 of 16 bench items. ``seeds_ahead_extra_cycles`` is 3,
               set by the windows of one pixel word with 16 seeds ahead (40
               cycles against 37 with none ahead), so the relative check has
               no margin. Every other figure is as in section 7.3.
``mutants_x``  Pass. 28 of 30 mutants over all modules (93.3%, 85% required)
               and 19 of 20 in control logic (95%, 70% required), after two
               and three mutants were proved equivalent and one was set
               aside by the rule for RAM pins. The draw is that of section
               7.4, and the compare bit of one read-ahead place is caught by
               ``seeds``.
=============  ==============================================================

With that mutant (``+signoff_mutant=2`` on the check's own bench build),
five windows of one pixel word take 41 cycles, four more than with none
ahead. They are one window of phase 1 with 13 seeds ahead, the windows of
phase 2 with 8 and 16 seeds of modules M-3 to M-1, and the module-bit
windows of bits 2 and 6. Every window stays inside 44 cycles, so the run
fails on the relative check alone, with ``seeds_ahead_extra_cycles`` 4. Its
first failing line was:

.. code-block:: text

   BENCH FAIL seeds seeds ahead at 423157.300 ns: phase1: latency 41 cycles with 13 seeds of earlier
       modules ahead, 2-word cluster, 4 more than with none ahead (37), limit 3 more

A probe case outside the committed ones, whose only full window has four
seeds ahead, fails the run on the RTL as committed with ``phase2: no 12-word
cluster without seeds ahead to compare with``.

The three survivors are the missing resets of ``read_last`` in pixel bank 3
and of ``rows_odd_stage`` in the seed matcher, and ``read_last`` of the header
store stuck at 0 (control set), all described in section 6. None is new, and
none lies in the read-ahead drop logic.

7.6 Windows of one module
-------------------------

Phase 3 of the ``seeds`` run (section 3.7) was first run on the RTL of
commit ``1d74cd8``, as ``signoff run signoff/cluster_splitter.toml --only
design,bench``. It failed, with seven first windows over 44 cycles and
``module_windows_latency_cycles`` 52:

.. code-block:: text

   BENCH FAIL seeds module windows at 572007.300 ns: phase3: latency 52 cycles, first window of a
       module with 16 seeds queued and 16 seeds of earlier modules ahead, 2-word cluster, limit 44

The RTL of commit ``c2bf8e1`` (32 read-ahead places and ranking from their
module summary, with the summary and the drop flags registered) was then run
as CI runs it, ``signoff run signoff/cluster_splitter.toml --only
lock,design,bench,mutants,coverage -j 3``, and the four-state reset
simulation as ``make xcheck``. Every check passed. The results are listed
below.

==============  ==============================================================
Check           Result
==============  ==============================================================
``bench``       Pass, 16 of 16 bench items. ``module_windows_latency_cycles``
                is 41: first windows take 38 cycles with no seed ahead and 41
                with 8 or 16 ahead, and later windows 36 to 38.
                ``seeds_ahead_latency_cycles`` is 40 and
                ``seeds_ahead_extra_cycles`` 3, so the relative check has no
                margin, as in section 7.5. Every other figure is as in
                section 7.3.
``coverage``    Pass. 99.14% of lines (694 of 700) and 99.06% of branches (315
                of 318), with the same three places unreached as in section 7.
``mutants``     Pass. 28 of 30 over all modules and 19 of 20 in control logic,
                after two and three mutants were proved equivalent and one was
                set aside by the rule for RAM pins. Two mutants lie in the new
                logic, bit 6 of the window's module stuck at 0 in the places'
                below compare and the collect-state term of ``early_next``
                inverted, and both are caught. The three survivors are those
                of section 7.5.
``xcheck``      Pass. The copy with a lost reset fails with 797 unknown samples.
==============  ==============================================================

The first version of the change, commit ``fb69c63``, took 37 and 39 cycles
in the same places and passed the same checks (coverage 99.11% of lines,
mutants 28 of 30 and 19 of 20). Its layout missed timing (runs record
``runs/r25_module_windows.rst``), and ``c2bf8e1`` adds a register stage to
the summary.

Two probes outside the committed cases reorder the seeds of module M in
phase 3 and keep the clusters in window order. On ``c2bf8e1``, with the
seeds in reverse window order the first windows take 41 to 52 cycles, and
with the seeds of the module shuffled 41 to 52 cycles, so each seed of the
module queued ahead of the window's own still costs one cycle (interface
specification, section 3.4). The reverse-order probe gives 41 to 52 cycles
on the RTL of ``1d74cd8`` as well.

7.7 First window after a marker pair
------------------------------------

Phase 4 of the ``seeds`` run (section 3.7) was run with ``signoff run
signoff/cluster_splitter.toml --only design,bench`` on the RTL of commit
``3558e63``, whose seed queue registers its drop flags on the unit clock
and acts on them whenever the matcher took seeds in the last cycle that
clock ran. It failed at the first pair, where the seed of track 22 is
dropped unseen and track 11 takes both pixels:

.. code-block:: text

   BENCH FAIL seeds phase4 at 585757.388 ns: output word 1: expected 8320c86440000000, got
       8320c86420000000

Each of the eight pairs, run alone, fails on that RTL. On commit
``560288a`` (drop only on flags of the cycle just before, summary against
the queue's copy of the window, next values from registers, the output
unit's gate enabled from registers) the checks that CI runs were run as
``make bench-ci`` and ``make xcheck``, and all passed:

==============  ==============================================================
Check           Result
==============  ==============================================================
``bench``       Pass, 16 of 16 bench items; phase 4 gives 70 output words,
                all matching. Every figure is as in section 7.6
                (``module_windows_latency_cycles`` 41,
                ``seeds_ahead_latency_cycles`` 40, ``seeds_ahead_extra_cycles``
                3, ``latency_cycles`` 37, ``cluster_interval_cycles`` 15.2).
``coverage``    Pass. 99.16% of lines (710 of 716) and 99.06% of branches (317
                of 320), with the same three places unreached as in section 7.
``mutants``     Pass. 28 of 30 over all modules and 19 of 20 in control logic,
                with the three survivors of section 7.5. Mutants in the
                changed logic (the places' later-module flag inverted, the
                step of the pop pointer changed, the collect-state term of
                ``early_next`` inverted) are caught.
``xcheck``      Pass. The copy with a lost reset fails with 797 unknown samples.
==============  ==============================================================

Commit ``1c42e00`` then changed only how two one-hot decodes are written
(compares instead of shifts). The same checks were run on it, on one core
for the mutants (839 s), and passed: bench 16 of 16 with the same figures,
coverage 99.16% of lines (709 of 715) and 99.06% of branches (315 of 318),
mutants 28 of 30 and 19 of 20 with the same three survivors (a mutant
inverting the new slot compare is caught), and ``xcheck``.

Two copies of the RTL, made outside the repository and run once with the
same command, show that the new assertions fire. With ``taking_before`` on
the unit clock and without it in that clock's enable, ``drop_flags_current``
fails in phase 4 (at 585,633 ns). With ``early_next`` taken in the first collect cycle too,
``summary_current`` fails in the ``workload``, ``latency`` and
``backpressure`` runs, among eleven failing. These copies are not part of
CI.

7.8 Module compares a cycle ahead
---------------------------------

Commit ``d3fb391`` changes timing only: the matcher's module compares and
marker test become registers made a cycle ahead (specification, section
3), the seed queue registers its fill and its place flags from the next
pointers, and the output's spare gate and the register block's event gate
no longer take ``pc_ready`` in their enables (specification, section 5.1).
The checks that CI runs were run with ``.ci/run`` on a clean clone of that
commit, with an empty HOME, and all passed:

==============  ==============================================================
Check           Result
==============  ==============================================================
``bench``       Pass, 16 of 16, with every figure as in section 7.7
                (``module_windows_latency_cycles`` 41,
                ``seeds_ahead_latency_cycles`` 40, ``seeds_ahead_extra_cycles``
                3, ``latency_cycles`` 37, ``cluster_interval_cycles`` 15.2).
``coverage``    Pass. 99.19% of lines (732 of 738) and 99.08% of branches (323
                of 326), with the same three places unreached.
``mutants``     Pass. 28 of 30 over all modules and 19 of 20 in control logic,
                with the three survivors of section 7.5.
``xcheck``      Pass. The copy with a lost reset fails with 797 unknown samples.
==============  ==============================================================

Five assertions hold the new registers to what they replace:
``head_compares_current`` and ``seed_compares_current`` (the registered
compares equal the header register's compares wherever the matcher reads
them), ``fill_registered`` and ``places_registered`` (the queue's fill and
place flags equal those of its pointers) and ``output_counts_offered``
(piece and event words count only while a word is offered, inside the
event gate's enable). Five copies of the RTL, made outside the repository
and each run once with ``signoff run signoff/cluster_splitter.toml --only
design,bench``, show that each fires:

============================================================  ==========================
Copy                                                          Assertion that fails
============================================================  ==========================
Next cycle's window module from the header register alone     ``head_compares_current``
Head seed's compare made on the head seed at a head load      ``seed_compares_current``
Head kept among the next valid places on a step               ``places_registered``
Fill register loaded from the present pointers                ``fill_registered``
Register block's ``output_valid`` tied low                    ``output_counts_offered``
============================================================  ==========================

Each copy fails the same eleven runs (``workload``, ``latency``,
``backpressure``, ``limits``, ``markers``, ``registers``, ``split``, the
three reset runs and ``seeds``) on its assertion. These copies are not part of CI.

7.9 Header module from a register
----------------------------------

Commit ``836b59e`` takes every module compare of the matcher from a
register (specification, section 3). At a fetch the matcher registers the
ingest's copy of the last header's module and whether the fetched header is
that one, and compares against the copy in ``HEAD_READ``. Any other fetch
goes through ``HEAD_LOAD`` and compares against the header register. The
seed queue's ``taking_before`` moves to the queue's unit clock, whose enable
takes it as well. The checks that CI runs were run on the RTL of that
commit with ``signoff run signoff/cluster_splitter.toml --only
lock,design,bench,faults,mutants,coverage`` and ``make xcheck``:

==============  ==============================================================
Check           Result
==============  ==============================================================
``bench``       Pass, 16 of 16. ``latency_cycles`` 37,
                ``seeds_ahead_latency_cycles`` 40, ``seeds_ahead_extra_cycles``
                3, ``module_windows_latency_cycles`` 41, as in section 7.8.
                ``cluster_interval_cycles`` is 15.3 (15.2 before), because
                a window whose header has later ones behind it takes the load
                cycle.
``coverage``    Pass. 99.20% of lines (746 of 752) and 99.10% of branches (332
                of 335), with the same three places unreached.
``mutants``     Pass. 28 of 30 over all modules and 19 of 20 in control logic,
                with the three survivors of section 7.5.
``faults``      Pass. ``rank_order_last`` fails ``limits`` at output word 135.
``xcheck``      Pass. The copy with a lost reset fails with 797 unknown samples.
==============  ==============================================================

Two assertions hold the new registers: ``recent_module_current`` (a window
entered straight from ``HEAD_READ`` has the copy's module in its header
register) and ``taking_before_current`` (``taking_before`` equals
``seed_taking`` of the cycle before, as on the free clock). Copies of the
RTL made outside the repository, each run once with ``signoff run
signoff/cluster_splitter.toml --only design,bench``, gave the following.

==============================================  ============================================
Copy                                            Result
==============================================  ============================================
``fetch_recent`` loaded with 1 at every fetch   ``recent_module_current`` fails in ten runs
                                                (all but ``idle`` and ``latency``)
``taking_before`` without its term in the       ``taking_before_current`` fails in eleven
queue's unit clock enable                       runs (all but ``idle``)
``fetch_recent`` loaded with 0 at every fetch   Bench passes, with every latency one cycle
                                                longer (38, 41, 3, 42)
==============================================  ============================================

The last copy is a weakness of the bench: a fault that sends every fetch
through ``HEAD_LOAD`` costs a cycle in every window and stays within the
44-cycle limits. Sign-off's record comparison of the latency figures was
not run on it. The first and last copies were made from a version whose
RTL differs from that of ``836b59e`` only in how the ``HEAD_READ`` branch
is written (a conditional operator, which Icarus rejects, in place of the
``if``), and the second from the first version described below, whose seed
queue is that of ``836b59e``.

The three header copies of section 2.2 (``scripts/read_load_copy.py``) were
run again on the same RTL and fail as listed there: 12, 11 and 11 of 12 runs
on ``header_load_on_arrival``, ``header_load_only_after_read`` and
``header_load_after_read``.

The two probes of section 7.6 were run again on the version with the
conditional operator. With the seeds of module M in reverse window order,
first windows take 41 to 52 cycles and every window meets ``41 + n``
(latency less ``n`` at most 40). With them shuffled, first windows take 40
to 52 cycles and every window meets ``41 + n``, five of them exactly
(latency less ``n`` at most 41). On the bench's own 44-cycle check both
probes fail the ``seeds`` run with seven windows over 44, up to 52 cycles
with 12 such seeds, which is the listed case of the interface specification,
section 3.4. A first version of the change, with every window through
``HEAD_LOAD``, took one cycle more everywhere and missed ``41 + n`` by one
cycle on five windows of the shuffled probe.

8. Checks on the layout
=======================

Three scripts judge the routed database, each with a ``--broken`` input that
must fail, and ``make signoff`` runs them after the flow. The scan shift
simulation (``make scan-sim``) writes the netlist from the database, traces
each chain through the scan inputs, and shifts a walking one, a walking zero
and pseudo-random bits through all eight chains in Icarus with the kit's
models (unit delay on the flip-flops), in mode ``shift``. The bench holds
``scan_mode``, ``scan_en`` and ``scan_en_reg`` high together, as a tester
does. The trace requires the SE pins of chains 0 to 6 to be driven from
``scan_en`` and those of chain 7, the ``reg_clk`` chain, from ``scan_en_reg``,
through buffers and without inversion. With ``--broken=enable`` (or
``SCAN_BROKEN=enable`` for the trace alone) it first moves the SCE pin of the
first register of chain 7 to ``scan_en``, and the check then fails on chain 7
alone: on the global placement of the CI flow it printed ``chain 7 SCE from
elsewhere than scan_en_reg on 1 registers``, and passed without it.
Every chain must show its traced length at ``scan_out`` and every register its
bit. The idle power script (``make idle-power``) runs the bench's ``idle`` and
``workload`` runs on the same netlist in Verilator, reads the activity and the
extracted parasitics into OpenSTA at the typical corner, and compares the
standard-cell power of the idle window with that of the whole workload. The
skew script (``make clock-skew``) takes the spread of clock arrival over the
``clk`` registers at the slow and the fast corner, one corner a session, each
extracted with that corner's rules (maximum RC at ss, minimum at ff). The
results on run r06 and on run r16 after its ECO (the hand-off database) are
listed below. Run r06 was measured with the flow's nominal-RC SPEF, which the
script read until commit ``8f2fca5``; run r13 after its ECO read 1.589 and
0.772 ns that way and 1.797 and 0.636 ns with each corner's rules.

=====================  ==================================================  ==================================================  ==============================
Check                  Result on run r06                                   Result on run r16 after the ECO                     Broken input
=====================  ==================================================  ==================================================  ==============================
Scan shift             8 chains, 611 or 612 registers on chains 0 to 6,    passes, 4,332 of 4,332 registers shift              two neighbours swapped on
                       50 on chain 7, 4,332 of 4,332 registers shift                                                           chain 3: fails on chain 3
Idle power             1.786 of 13.274 mW, 13.5% (limit 15%)               passes: 1.878 of 14.677 mW, 12.8%                   workload against itself: 100%
Clock skew             0.409 ns at ss, 0.173 ns at ff (limit 0.6 ns)       passes: 0.535 ns at ss, 0.197 ns at ff              delay chain on one register:
                                                                                                                               fails at both corners
=====================  ==================================================  ==================================================  ==============================

Since commit ``e8f7e3c`` the skew script also prints the spread with the
SRAM clock pins counted, which it does not judge (review entry M2): on run
r16 after the ECO it is 2.039 ns at ss and 0.690 ns at ff.

A corner whose spread is over the limit can be listed in ``signoff/pending``
as ``project:clock_skew:CORNER`` with its figure. The script then reports
that corner as ``CLOCK SKEW MISS`` and passes, but fails a listed corner that
meets the limit, so that the row is removed with the miss. The broken copy
ignores the list. On run r32's routed database before its ECO (1.729 ns at
ss, 0.568 ns at ff) the script passed with the slow corner listed, and
failed with both corners listed (fast met), with neither listed and with the
list file missing.

Before the flow stitched chain 7 to ``scan_en_reg``, the scan shift
simulation was run on the placed database of the CI flow (``make
flow-ci``, ``3_3_place_gp.odb`` of variant ``ci``), whose flow then still
put every SE pin on ``scan_en``. The results are listed below; the routed
result of run r19 is in its record.

==================================================================  ===================================================
Database and bench                                                  Result
==================================================================  ===================================================
``3_3_place_gp.odb`` as placed                                      Fails on chain 7: every chain shifts its traced
                                                                    length (4,332 registers), and the trace finds
                                                                    chain 7's 50 SE pins on ``scan_en``
Scratch copy of it with chain 7's SE pins moved to ``scan_en_reg``  ``SCAN SHIFT PASS``, 4,332 of 4,332 registers
Same copy, bench with ``scan_en_reg`` held at 0                     Chain 7 fails (469 output bits and 838 register
                                                                    samples wrong), chains 0 to 6 pass
==================================================================  ===================================================

The scratch copy was written by a few OpenROAD commands under ``build/``,
which reconnect the SCE pin of each register that the trace lists on chain
7, and the bench with ``scan_en_reg`` held at 0 was a copy of
``tb/scan_shift_tb.sv`` compiled by hand in the same way as the script
does. Neither is part of the repository.
