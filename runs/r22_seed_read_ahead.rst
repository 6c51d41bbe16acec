.. Run record: runs r20 to r22, the register port and seed read-ahead change.

==========================================================================
Runs r20 to r22: held register requests and seeds of earlier modules
==========================================================================

Two faults led to one RTL change after the layout of run r19. A register
access whose ``rg_ack`` had risen was performed and acknowledged again when
``rg_req`` was still high as the core left reset, and a window with seeds of
earlier modules queued ahead took 37 cycles plus one per such seed (53 with
16 ahead), against the 44-cycle latency limit. The register port now keeps
an answered request until ``rg_req`` falls (``request_answered``, reset only
by ``reg_rst_n``), and the seed queue reads up to 16 seeds ahead into
registers while the matcher waits, so that a dropped seed takes every
earlier-module seed at the front of those places with it. The bench shows
both faults on the RTL of ``374bc76`` and passes on the change (verification
plan, sections 7.3 to 7.5). The ECO also gained the clock leaf split and the
removal of unconnected cells that run r19's sign-off asked for. Each run
below started from a clean clone with an empty build folder and 8 threads.

Run r20: the first RTL of the change
====================================

Commit ``10bb4a3``, with the ECO change of ``bc6ef45`` pulled into the clone
during placement (the ECO had not started). Synthesis gave 5,186 flip-flops
(r19: 4,346 scan registers), global routing no overflow. Setup missed by
4.52 ns after the tree and 4.25 ns at global routing, at the unit gates of
the seed queue and the matcher, and the repair after global routing made no
progress on them, so the run was stopped there.

The path started at the header register, whose clock arrives 6.0 ns after
the edge behind the header store's port gate, and went through the module
compares of the sixteen read-ahead places into ``head_load``, which fed both
root gate enables (``seed_advance`` in the matcher's, ``head_load`` in the
queue's). A root gate's clock arrives at about 2.8 ns::

   6.01  ^ u_header_store.header_data[25]$_DFF_P_/CLK
   7.17  ^ u_header_store.header_data[25]$_DFF_P_/Q        (drop_module[5])
   ...     25 cells of compare, drop and head-load logic
  17.33  v u_seed_queue.u_unit_gate.u_cell/GATE            slack -4.52 (ss, after the tree)

Run r21: head fill in the root enables
======================================

Commit ``6e9f49a``: the two root enables took a head fill (no head seed and
a place loaded, registers alone) in place of the head load. Setup after the
tree was -3.28 ns, still at the seed queue's unit gate, now through the pop:
the matcher's pop decision from the header register still fed the queue's
unit enable, and its fanout had grown with the read-ahead places. Global
routing stopped with GRT-0116: the congested gcells fell from 497 to 71, 3
and 2 at iterations 5, 15, 25 and 30, the last two at the top edges of banks
1 and 3, and the router's 30 iterations ran out with 682 overflow on met3 and
met4. Run r20, whose placement differed only by the enable change, had
routed without overflow. Global routing now gets 100 iterations
(``flow/global_route.tcl``, commit ``96e51d7``).

Run r22: pops off every gate enable
===================================

Commit ``38419e2``: the queue's unit gate, its head gate and the matcher's
look-ahead gate open on a fill or while the matcher is in a state that can
pop (``HEAD_START``, ``HEAD_COLLECT``, ``HEAD_MARKER``) with a head seed, and
the pop selects the load at the head and look-ahead registers. The
assertion ``pop_while_taking`` holds the matcher to it.

Global routing ended without overflow after 44 extra iterations. The repair
after it stood at -1.66 ns for over 1,700 iterations and was stopped. Its
worst endpoints were three:

- the pixel buffer's unit gate, whose enable is the matcher's row read (from
  ``dispatch_pending`` through the pointer compare, 16.0 ns after the tree
  for a clock at 15.0 ns, 1.1 ns of it in a ``nand2_1`` driving the wire to
  the root column);
- the head register of the seed queue, whose load the pop selected only
  when the front place's module compare allowed it;
- the matcher's unit gate (-1.35 ns), whose enable from the queue's fill
  ran 1.7 ns in one ``nand3_2`` across to the root column.

Run r23: drop compares off the head load, row read superset
===========================================================

Commit ``d1c4928``: a drop lets the last earlier-module seed at the front of
the places move up as usual and skips the others, so the head load is a
fill or a pop alone and the module compares reach only the pointer
registers. The matcher gives the pixel buffer ``rows_read_possible``, a
superset of the row read from registers alone, for its unit gate (assertion
``read_inside_possible``). The latency did not change (bench: 40 cycles
with 16 seeds ahead, three more than with none). The ECO fix of commit
``d8fdeef`` (leaf split by timing names) was pulled into the clone during
global routing; the ECO scripts are read only when the ECO starts.

Flow (``make signoff SIGNOFF_ARGS=--record`` on the clean clone, 8 threads):
synthesis 43,375 cells with the seven macros and 5,186 flip-flops. After the
tree the repair ended at -1.686 ns (``u_registers.u_gate_events``), the
worst of the root gate enables. Global routing ended without overflow after
24 extra iterations, and its repair reached -0.100 ns of setup and -0.091 ns
of hold, about run r19's state before its ECO. Detailed routing ended with
no violation; the antenna repair left one net, which the ECO's first round
cleared. The flow took 1 h 49 min to GDS.

======  ==========  ===============  ======================  =============  ===========
Round   Slew pins   Capacitance      Setup at ss (ns)        Hold (ns)      Minutes
======  ==========  ===============  ======================  =============  ===========
0       117         3                -1.195                  -0.208         2
1       13          0                -0.249                  +0.016         34
2       0           0                -0.026                  +0.035         29
3       0           0                +0.029                  +0.015         15
4       0           0                +0.029                  +0.024         19
======  ==========  ===============  ======================  =============  ===========

The figures are the ECO's own measure after each round, from its
extraction: slew and capacitance at ss, hold the worst of ss, tt and ff.
Round 1 applied a trim plan of 20 changes (19 stages out, 2 in), put in 10
``clkbuf_8`` cells on the 5 clock leaves that its clock slew plan listed (51
register clock pins over 135 ps at typical on round 0, worst 145 ps), and
removed ``place17905``, a ``buf_8`` that the repair had left without any
signal connection, as ``place12711`` in run r19. Its repair on placement
estimates reached +0.054 ns of setup, and the rerouted result measured
-0.249 ns. For round 2 the trim planned 70 changes (a 0.5 ns window, mean
rise 0.196 ns, 10 SRAM pins) and the clock slew plan found 13 register
clock pins over 135 ps on 2 nets, worst 194 ps at
``u_matcher.g_entry[3].track[4]``.

Round 2 put in 2 ``clkbuf_8`` cells on the 2 listed leaves, took out one
trim stage and put in 79, and ended with no pin over slew or capacitance,
setup -0.026 ns and hold +0.035 ns. For round 3 the trim planned 27
changes, and the clock slew plan again found 13 register clock pins over
135 ps on 2 nets, worst 211 ps at ``u_matcher.g_entry[3].cross_row[2]``: the
round-2 ``clkbuf_8`` of that entry drives eight registers spread over about
150 by 190 um, so groups of eight along one axis are too wide there. Round 3 ended with
no pin over slew or capacitance, setup +0.029 ns and hold +0.015 ns by the
ECO's own measure, and its clock slew plan still listed the same 13 pins
(211 ps), so round 4 ran (3 trim stages out; the plan again found the 13
pins, worst 194 ps). Round 4, the last that ``ECO_ROUNDS`` allows, ended
with no pin over slew or capacitance, setup +0.029 ns and hold +0.024 ns.
The session stopped during the ECO's final report, before the checks of
``make signoff``.

Sign-off of round 1, a diagnosis outside ``make signoff``: round 1's
database was taken into a variant of its own (``r1_eco``, its final report
and GDS by ``make eco-final FLOW_VARIANT=r1``), and ``signoff run
signoff/cluster_splitter.toml -D variant=r1_eco -j 6 --out
build/signoff/r1_eco`` ran beside round 2. Its results:

- Passed: lock, design, size, structure (no undriven pin), antenna, equiv,
  crossings, bench, placement, grid, coverage, parasitics, corners, power,
  exceptions, constrained, sdc, routing, macros, gatesim (the routed
  netlist of the new RTL), rtl, ir, mutants, lvs, drc (38 minutes) and
  goals, 26 in all. Not applicable: frozen, rebuilt, levels, faults.
- Failed, slack: setup -0.249 ns at ss in mode ``func``, from
  ``g_engine[0].u_engine.step[3]`` to the predictor's
  ``prepared_column_low[4]``, 5 of 10,840 endpoints missing, the ECO's own
  figure to the picosecond.
- Failed, electrical: 13 pins over the 1.0 ns slew limit at ss (9 at tt),
  worst 1.609 ns at ``_46987_/B`` and the antenna diode beside it.
- Failed, record: the figures differ from run r19's in ``runs/signoff.csv``
  (seeds-ahead latency 40 against 53, setup, cell area 477,060 against
  439,770 um2, timed endpoints 27,935 against 23,713, power 58.7 against
  56.0 mW), as a changed RTL gives; only a recording run writes new ones.
- Failed, clocks: clock slew 193.85 ps at tt at
  ``u_matcher.g_entry[3].track[6]``, 13 of 5,186 pins over 150 ps, the same
  pins as the ECO's clock slew plan.

Rounds 2 and 3 cleared the slew pins and brought setup to +0.029 ns; the
clock slew of that entry stayed. No sign-off, project check, view or power
report was run on the databases of rounds 2 and 3 or on a final ECO result.

Picture of the flow's routed GDS before the ECO: ``runs/r23_route.png``
(``scripts/layout_picture.py``).
