..
   ------------------------------------------------------------------
   r08_eco.rst : runs r08 and r09, and the ECO stage on the routed database
   ------------------------------------------------------------------

=====================================================
Runs r08 and r09: clock routing, density and the ECO
=====================================================

Run r07's sign-off (flow of commit ``ad39103``) failed on setup (-1.74 ns),
hold (-0.85 ns at ss), 622 slew and 13 capacitance pins, and port skew
(0.667 ns of 0.5). Its netlist could not be read by seven checks (a net and
an instance of one name at the SRAM read-data buffers). This record gives
what was read on r07's routed database, the two runs that followed and the
ECO stage that closed most of the electrical and timing misses.

What r07's routed database showed
=================================

Read with sign-off's ss parasitics of r07 (``parasitics/ss_100C_1v60.spef``)
in OpenSTA, and from the routed DEF.

Electrical. The worst setup path (-1.74 ns, ``seed_count[2]`` to
``g_row[4].owner_row[22]``) starts at a ``sdfxtp_4`` whose output net holds
549 fF (1.92 ns of delay, 2.34 ns of slew) and passes a ``buf_2`` with 2.43
ns. The worst slew pin sits on the core reset distribution: a placement
buffer (``buf_4``) drives 584 fF. The flow's repair after global routing
leaves 682 slew and 12 capacitance violations on the global-route
estimate (``5_1_grt.log``, RSZ-0034 and RSZ-0036, in r07 and r08 alike): it
resized 586 cells and inserted 19 buffers. These need repair against the
extracted parasitics, which is what the ECO stage does.

Clock arrivals. At ss the 4,282 ``clk`` register clock pins arrive between
4.86 and 6.85 ns (1st to 99th percentile 4.94 to 6.48 ns), against 4.79 to
5.22 ns with placement parasitics after the tree (trial I). The late tail is
the matcher's entry registers (``slope_magnitude``, ``cross_row``,
``cross_column``, 6.4 ns), ``seed_ahead`` and part of the engine's seed
branch. Each late branch passes one clock net that the routes took far
round. From the DEF, routed length against the span of the net's pins:

=======================================================  ==========  ========  =====
Clock net                                                Routed um   Span um   Pins
=======================================================  ==========  ========  =====
``clknet_0_u_matcher.g_entry[9].clk_entry``              2,942       606       7
``clknet_0_u_matcher.g_entry[10].clk_entry``             2,900       603       5
``clknet_0_u_matcher.g_entry[4].clk_entry``              2,884       600       9
``clknet_0_u_matcher.g_entry[0].clk_entry``              2,830       601       5
``clknet_1_0__leaf_g_engine[0].u_engine.seed_clock``     3,126       760       17
``clock_trunk_37_net16113``                              2,584       654       2
``clock_trunk_95_net16171``                              2,615       752       25
=======================================================  ==========  ========  =====

Over all 1,886 clock nets the routed length is 1.28 times the span (295,706
against 230,336 um); these seven carry 2.6 to 3.1 mm each, a third of it on
met1 and met2. The global route of ``g_entry[0].clk_entry`` (``route.guide``)
already leaves the pins' row at y = 1,150 um, climbs met4 to y = 1,770 um
over the SRAM row and returns along met3: the detour is global routing's,
made while it cleared the overflow of the logic area (25 to 28 extra
iterations), with clock nets held to met3 and met4. On that net the driver
(``clkbuf_16``) sees 0.56 pF and the wire adds 1.6 ns at ss.

Run r09: placement density 0.30
===============================

To give the logic area more room, run r09 (commit ``735375b``) placed at a
density target of 0.30 instead of 0.35, from r08's floorplan. The tree
stage reported -3.52 ns before its repair (r08: -2.14 ns). Global routing
ran its 30 extra iterations and stopped with GRT-0116:

.. code-block:: text

   met2            451710        143594           31.79%             0 /  1 /  2
   met3            492594        179162           36.37%             5 /  1 / 686
   met4            323965         64821           20.01%             1 /  7 / 458
   Total          1626678        518604           31.88%             6 /  9 / 1146
   [INFO GRT-0018] Total wirelength: 4557346 um
   [ERROR GRT-0116] Global routing finished with congestion.

Wire length grew 8.7% over r08 (4,192,364 um), and the overflow with it. The
density went back to 0.35 (commit ``0e4ab10``). The clock detours stay open;
the next step there is to route the clock nets ahead of the signals, or to
give them met2 as well, judged at global route.

Run r08: r07's flow with the netlist name fixed
===============================================

Run r08 (commit ``6ceb0de``) is r07's placement with the tree stage and
everything after it run again, since only ``flow/sram_outputs.tcl`` (net
names) changed in the flow. Tree stage 3.7 min, global route 18.6 min (25
extra iterations, no overflow), detailed route 65 min (0 violations, 0
antenna violations), final report 4 min, on 8 threads. The flow's final
report gives -0.93 ns worst slack and -3.49 ns TNS, as r07's.

ECO stage
=========

``make eco`` (``flow/eco.mk``, ``flow/eco.tcl``) works on the routed
database in rounds. Round 0 extracts both corners and measures; each later
round reads the last round's parasitics, repairs slew and capacitance
(``repair_design``), setup and hold, legalizes only the new and resized
cells, reroutes every net whose pins changed (incremental global route,
detailed route, up to three antenna passes), fills and extracts again. The
rounds stop when nothing is over and setup and hold are met, or after two
repair rounds.

Trial on r07 (4 threads, sign-off's SPEF as round 0):

=====  ==========  ==========  ============  ===========  =========
Round  Slew pins   Cap pins    Setup ns      Hold ns      Minutes
=====  ==========  ==========  ============  ===========  =========
0      622         13          -1.743        -0.851       1
1      121         2           -0.140        +0.047       55
=====  ==========  ==========  ============  ===========  =========

Round 1 resized or added 395 cells (130 hold buffers) and rerouted 944 nets;
its detailed routes took 17, 11 and 11 minutes (two antenna passes). Round
2 stopped in setup repair with GRT-0703 ("No segment was found in the
routing that connects to the pin position"), as the r06 trial had with
RSZ-0074: rebuffering reads global routes that the detailed router and the
antenna diodes of the last round no longer match. Setup repair now goes on
without buffering after either message (commit ``0e4ab10``).

Round 2 also measured its input worse than round 1 had measured its output
(221 against 121 slew pins, setup -0.502 against -0.140 ns), from the same
database and SPEF. The session of round 1 measures after the resizer's own
estimates, the next session after estimates from placement, each overlaid by
the SPEF; the cause was not found, and sign-off's figures decide.

Trial grtA: met2 for clock nets
===============================

A copy of r08's tree stage was routed with clock nets on met2 to met4
(``set_routing_layers -clock met2-met4``, 4 and 6 threads). Global routing
again needed 22 extra iterations and ended without overflow (4,179,612 um).
The global routes of the detoured nets shrank (``g_entry[0].clk_entry`` from
a 910 x 648 um box and 3,098 um of guides to 572 x 186 um and 1,504 um), but
the detailed routes did not: that net still ran 2,820 um. With the flow's
own extraction at ss, the register clock arrivals spread over 1.56 ns
(4.68 to 6.24 ns) against 1.67 ns (4.72 to 6.39 ns) for r08. The layer
range was not taken into the flow.

Run r08 after the ECO
=====================

``make signoff FLOW_VARIANT=r08`` found the flow's stages and the ECO current
and ran the checks on variant ``r08_eco``. The ECO's rounds on r08 (8
threads, own extraction as round 0):

=====  ==========  ==========  ============  ===========  =========
Round  Slew pins   Cap pins    Setup ns      Hold ns      Minutes
=====  ==========  ==========  ============  ===========  =========
0      619         13          -1.726        -0.841       1
1      121         2           -0.146        +0.041       35
2      117         1           +0.015        +0.039       41
=====  ==========  ==========  ============  ===========  =========

Round 2 changed 33 cells and 88 nets; ``repair_design`` left 72 of its slew
violations (RSZ-0034), and one antenna net stayed through three antenna
passes. The project's checks on ``r08_eco``:

=====================  ==================================================
Check                  Result
=====================  ==================================================
Off-list count         0 at every stage (seven databases and the ECO's)
Scan check             passes
Floorplan check        passes (45.3%)
Four-state reset       passes; the copy with a lost reset fails
Scan shift             passes; the copy with swapped neighbours fails
                       on chain 3
Idle power             fails: 2.860 of 16.069 mW, 17.8% (limit 15%)
Core clock skew        fails: 1.660 ns at ss, 0.829 ns at ff (limit 0.6)
=====================  ==================================================

The idle power is almost all clock tree (2.83 mW), against 1.79 mW of
idle standard-cell power in run r06: the trunks and leaf buffers of the new
structure run at idle. The power reports (``make power-reports``, tt, bench
runs ``workload`` and ``idle``) give:

.. code-block:: text

   full_load.rpt: Power report of run r08_eco, full load (bench run workload)
   Clock tree (clock network cells)           3.598     5.721    0.0000     9.318   56.7%
   Registers                                  2.120     0.268    0.0000     2.387   14.5%
   Combinational logic                        1.089     3.648    0.0001     4.737   28.8%
   Standard cells                             6.806     9.636    0.0002    16.443  100.0%
   SRAM macros, 5 mW each (7)                                              35.000
   Block, macros at 5 mW each                                              51.443

   idle.rpt: Power report of run r08_eco, idle (bench run idle, clocks running, no traffic)
   Clock tree (clock network cells)           0.976     1.953    0.0000     2.930   98.8%
   Standard cells                             1.010     1.953    0.0002     2.964  100.0%
   Idle ratio of standard-cell power: 2.964 of 16.443 mW, 18.0% (limit 15%)

The idle script and the power reports differ slightly (17.8% and 18.0%)
since each writes and reads its own netlist and parasitics.

Mode ``shift`` bounds ``scan_en`` at 12.475 ns from the port (commit
``feaf5c7``). Sign-off of run r08 after the ECO missed setup there on every
SE pin, by up to 39.1 ns at ss: the bound counts the port's 20 ns input
budget inside it, and the flow's false path on ``scan_en`` let placement
repair build a chain of 32 buffers (26 ns). A second constraint was then
run in full: ``scan_en`` timed against its budget for each capturing clock,
with its cross-clock combinations as false paths. It met setup in mode
``shift`` at every corner, and sign-off's ``constrained`` check reported
those combinations as crossings without a bound (pending in the full run).
The early sign-off in CI judges ``constrained`` without the pending list and
failed on it, so the committed constraint is the bound again, and the
``scan_en`` miss is pending (-39.1 ns at ss, -24.2 at tt, -18.5 at ff). A
crossing bound may be at most 12.475 ns (``max_delay_ns``) and counts the
20 ns budget inside it, so neither form closes both checks; the next step is
to time ``scan_en`` in the flow, so that its tree is built for a budget,
and to bound only the 50 registers of chain 7 that cross. The complete
sign-off below ran with the second form; the shift-mode figures with the committed bound come from a partial
run (``--only slack,constrained,exceptions,sdc``) on the same database.

The three worst setup paths at ss and hold paths at tt and ff in mode
``func``, from sign-off's reports (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``, path group ``clk``):

.. code-block:: text

   setup ss_100C_1v60
   +0.0099  pc_ready -> u_registers.u_gate_events.u_cell
   +0.0431  u_matcher.dispatch_pending -> u_pixel_buffer.u_unit_gate.u_cell
   +0.0483  u_registers.u_port_running.out_sync -> u_registers.u_unit_gate.u_cell

   hold tt_025C_1v80
   -0.0048  u_registers.g_counter[3].count[12] -> g_engine[0].u_engine.radius[0] (SCD)
   +0.0136  u_matcher.g_entry[11].cross_row[7] -> u_matcher.g_entry[0].cross_row[7]
   +0.0189  u_registers.radius[0] -> g_engine[0].u_engine.radius[0]

   hold ff_n40C_1v95
   +0.0347  u_registers.radius[0] -> g_engine[0].u_engine.radius[0]
   +0.0402  u_seed_queue.input_data[0] -> u_seed_queue.u_sram_low.u_macro
   +0.0415  u_registers.g_counter[3].count[12] -> g_engine[0].u_engine.radius[0]

The unit gate enables, open since run r06, now meet setup with 10 to 48 ps
to spare.
