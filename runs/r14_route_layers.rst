..
   ------------------------------------------------------------------
   r14_route_layers.rst : clock detours, scan_en and the clock trim (run r14)
   ------------------------------------------------------------------

===========================================================
Run r14: met3 in global routing, scan_en and the clock trim
===========================================================

Run r13 after its ECO met setup, hold and port skew, and left the core
clock skew (1.589 ns at ss against 0.6), 88 slew pins at ss and the
``scan_en`` bound of mode ``shift`` open. This record gives the causes
found on r13's databases, the trials that decided the changes, and run r14.

Where r13's skew came from
==========================

r13's register clock arrivals at ss were read from the tree stage's
database with placement parasitics and from the routed database after the
ECO with its extracted SPEF (scratch scripts, not kept):

=======================================  ==========  ===========
Late arrival at ss                       After tree  After route
=======================================  ==========  ===========
Earliest register, ns                    4.765       4.684
Latest register, ns                      5.175       6.273
Spread, ns                               0.410       1.589
=======================================  ==========  ===========

Per register, the routed arrival less the tree stage's was -0.08 ns at the
1st percentile, +0.07 at the median, +0.20 at the 75th, +0.51 at the 95th
and +1.01 at the 99th. The 780 leaf nets had at most 0.3 ns of spread each:
the skew lies between branches, not within leaves. The latest registers sat
behind nets such as ``clknet_0_u_matcher.g_entry[11].clk_entry``: five pins
within 611 um (half perimeter), 2,860 um of routed wire, 962 um of it on
met1, and 1.35 ns of slew at the far buffer.

The detour is global routing's. r13's guide for that net was 3,298 um long.
Listed from r13's guides, 27 clock nets ran longer than one and a half
times their half perimeter plus 200 um, 0.5 to 2.3 mm over it: the trunks
from the root point to the gates above the SRAM rows, which went round
through the strip between the upper macros and the top edge, and the entry
trees in the channel between the SRAM rows. Both channels run
horizontally, and met3 is the horizontal layer that clock nets may use
(``set_routing_layers -clock met3-met4``), of which the flow held back
20% in global routing.

Trial: global routing alone
===========================

Global routing was run again on r13's tree database (``4_cts.odb``, pin
access, then ``global_route -congestion_iterations 30``, 8 threads, about
3 minutes each) with the flow's settings and one change at a time. The
guides were measured per net (length less one g-cell per guide box):

=================================  =========  ==========  ===========  ============
met3 / met4 adjustment             All wire   Clock wire  Clock wire   Clock nets
                                   mm         mm          over HPWL    detoured
=================================  =========  ==========  ===========  ============
0.20 / 0.15 (r13)                  3,215      293         67.1         27
0.10 / 0.05                        3,047      272         46.3         12
0.05 / 0.00                        3,023      266         40.3         11
0.00 / 0.00                        2,958      254         28.2         2
0.00 / 0.15                        2,971      257         30.9         2
=================================  =========  ==========  ===========  ============

``-critical_nets_percentage 10`` gave r13's routes unchanged. Every trial
ended without overflow. met4 made little difference once met3 was whole,
so met4 keeps its 0.15 for the SRAM buses, and met3 goes to 0.00
(``flow/global_route.tcl``). Whether detailed routing copes with a whole
met3 is for the run to show.

scan_en
=======

In r13 the enable reached its last SE pin 31.7 ns after the port (from
sign-off's -39.24 ns against the 12.475 ns bound with the 20 ns input
delay), past the 30 ns that a 50 ns shift cycle leaves after the tester's
20 ns: the flow set a false path on it for setup, and placement repair
strung buffers on it. The flow now bounds it from the port
(``flow/constraints/flow_scan.sdc``). A first try with a fixed 12.475 ns
bound met at placement (arrival 10.13 ns, +1.88 ns at ss), but once the
tree was built the functional input delay's reference pin added the tree's
latency, and the tree stage's repair chased -0.98 ns on 3,838 SE pins (446
cells upsized, 83 buffers). That try was stopped in global routing and its
results removed. Run r14 started again from synthesis with the bound
``12.475 + mean_clock_arrival clk slow`` (12.475 ns before the tree, 17.05
ns as the tree stage read it).

Run r14
=======

Run r14 (commit ``8b90a7a`` for the flow, 8 threads) took 61 minutes to the
final report. Its tree stage repaired 12 setup endpoints (+0.009 ns left)
where the first try had chased 3,838. The routes, against r13:

=======================================  ==========  ==========
Figure                                   r13         r14
=======================================  ==========  ==========
Global route wire, um                    4,161,410   3,876,654
Clock nets over 1.5 x HPWL + 200 um      27          3
Detailed route wire, um                  3,304,100   3,072,829
Detailed route, minutes                  25          39
Global route overflow, DRC violations    0, 0        0, 0
=======================================  ==========  ==========

Detailed routing took five passes with antenna repair in between, against
four in r13. Measured on the routed databases before the ECO, with the
clock skew script (each corner extracted with its own rules):

=======================================  ==========  ==========
Figure                                   r13         r14
=======================================  ==========  ==========
Core clock skew at ss (max RC), ns       1.797       0.680
Core clock skew at ff (min RC), ns       0.636       0.229
ECO round 0: slew pins at ss             479         478
ECO round 0: capacitance pins at ss      10          1
ECO round 0: setup at ss, ns             -1.169      -0.125
ECO round 0: hold, ns                    -0.780      +0.009
=======================================  ==========  ==========

The r13 skew figures are after its ECO, which changed little of its tree.
In mode ``shift`` the enable now reaches its last SE pin 6.07 ns after the
port (r14 before the ECO, ss, round 0's slow SPEF), against 31.7 ns in r13.
Sign-off still reports it against the locked 12.475 ns bound: the input
delay's reference pin adds the tree's 4.99 ns to the 20 ns budget, so the
bound reads -19.04 ns. In a 50 ns shift cycle the enable has about 23 ns
to spare.

Clock trim
==========

Round 0's database gave a late spread of 0.680 ns at ss. The first plan
(commit ``2da8935``) counted a stage taken out as a gain, chose a window
below every register and took 70 stages out (mean -0.40 ns), and round 1
then stopped in ``repair_design`` with EST-0104: the parasitic estimates
were left inconsistent by the removed cells. Both were fixed (commit
``e648b87``, the planner counts every change, and the estimates are
renewed after the plan), and the ECO was run again from round 0. Its new
plan took 6 stages out (window 4.749 to 5.249 ns, mean -0.04 ns).

The rounds of ``r14_eco``, with the figures that each round's own report
gives at its corners (slew and capacitance at ss):

=====  =======================  ==========  ============  ========  =======
Round  Clock trim               Slew pins   Cap pins      Setup ns  Hold ns
=====  =======================  ==========  ============  ========  =======
0      (measure)                478         1             -0.125    +0.009
1      6 stages out             10          0             +0.033    +0.048
2      1 out, 1 in              10          0             +0.033    +0.049
3      no change planned        11          0             +0.033    +0.048
=====  =======================  ==========  ============  ========  =======

Rounds 2 and 3 were run by hand on round 1's database with the commands
of ``flow/eco.mk`` and the scripts of commit ``98c1c64``, and the ECO stamp
was written as make writes it. Round 1 had taken stages out only, which
that commit orders as before, so a clean build repeats it. The stages that
remain over the slew limit are an SRAM data input (1.31 ns at
``u_pixel_buffer.u_bank0`` ``din0[31]``) and nets with antenna diodes
(1.19 to 1.22 ns); each round splits some and others appear.

The project's checks on ``r14_eco`` (``6_final.odb``, run one by one as
``make signoff`` runs them):

=====================================  ===============================  ===============================
Check                                  r13 after the ECO                r14 after the ECO
=====================================  ===============================  ===============================
Core clock skew at ss (max RC)         1.797 ns (1.589 nominal RC)      0.476 ns, passes
Core clock skew at ff (min RC)         0.636 ns (0.772 nominal RC)      0.173 ns, passes
Idle ratio (tt)                        13.7% (2.101 of 15.328 mW)       12.9% (1.888 of 14.687 mW)
Off-list instances, seven stages       0                                0
Scan check, scan shift, floorplan      pass                             pass
Four-state reset simulation            pass                             pass
=====================================  ===============================  ===============================

Sign-off
========

The complete sign-off of ``r14_eco`` (``signoff run -D variant=r14_eco
--record -j 8``, output in ``build/signoff/r14_eco_full``) ended SIGNOFF
OPEN: 27 checks pass, drc and lvs among them, and slack and electrical are
open on the two pending rows alone (``scan_en`` in mode ``shift``, and 11
slew pins at ss).

=======================  ===========  ===========
Figure                   r13 (ECO)    r14 (ECO)
=======================  ===========  ===========
Setup ``func`` ss, ns    +0.030       +0.031
Setup ``func`` tt/ff     +2.96/+4.10  +3.24/+4.07
Hold, worst corner, ns   +0.027 (tt)  +0.047 (ff)
Setup ``shift`` ss, ns   -39.24       -18.36
Slew pins at ss / tt     88 / 5       11 / 0
Capacitance pins at ss   0            0
Port skew at ss, ns      0.474        0.165
Clock slew at tt, ps     140          137
Core skew ss / ff, ns    1.797/0.636  0.476/0.173
Idle ratio               13.7%        12.9%
IR drop, worst rail      0.2745%      0.2723%
Routed wire, um          3,254,765    3,056,743
=======================  ===========  ===========

The r13 core skew is from the current script (each corner extracted with its
own rules). The 11 slew pins are two nets. One is a reset-derived net whose
four loads sit in two groups about 1 mm apart (x 1,011 to 1,329 um at
y 1,014 and at y 27 to 38), driven by a ``buf_8`` that the split put at
(1,204, 516): 2,243 um of wire, 1,107 um on met1, 1.205 ns at the far
gates and their diodes. The other is an SRAM data input (``u_pixel_buffer.
u_bank0`` ``din0[31]``) 1,645 um from its ``buf_12`` driver with 22 antenna
diodes beside the pin, 1.14 ns. A split that groups the loads by place, and
a buffer beside such an SRAM pin in place of its diodes, are the next step.

The power reports of r14 after the ECO (``make power-reports``, tt, bench
runs ``workload`` and ``idle``; excerpts, in mW):

.. code-block:: text

   Power report of run r14_eco, full load (bench run workload)
   Clock tree (clock network cells)           3.243     4.749    0.0000     7.992   53.5%
   Registers                                  2.120     0.276    0.0000     2.395   16.0%
   Combinational logic                        1.038     3.508    0.0001     4.546   30.4%
   Standard cells                             6.401     8.532    0.0002    14.933  100.0%
   SRAM macros, 5 mW each (7)                                              35.000
   Block, macros at 5 mW each                                              49.933

   Power report of run r14_eco, idle (bench run idle, clocks running, no traffic)
   Clock tree (clock network cells)           0.604     1.300    0.0000     1.904   98.2%
   Registers                                  0.034     0.000    0.0000     0.034    1.8%
   Standard cells                             0.639     1.300    0.0002     1.938  100.0%
   Idle ratio of standard-cell power: 1.938 of 14.933 mW, 13.0% (limit 15%)

The three worst setup paths at ss and hold paths at ff and tt in mode
``func`` of r14 after the ECO, from sign-off's reports
(``timing/func/CORNER/setup.rpt`` and ``hold.rpt``, slack in ns):

.. code-block:: text

   setup ss_100C_1v60
   +0.0314  g_engine[0].u_engine.seed_column[26] -> g_engine[0].u_engine.g_row[4].owner_row[20]
   +0.1250  pc_ready -> u_registers.u_gate_events.u_cell
   +0.2085  g_engine[0].u_engine.seed_column[14] -> g_engine[0].u_engine.g_row[5].owner_row[15]

   hold ff_n40C_1v95
   +0.0471  u_registers.g_counter[3].count[10] -> u_matcher.dispatch_overflow
   +0.0492  u_matcher.g_entry[15].cross_column[0] -> u_matcher.g_entry[11].cross_column[1]
   +0.0498  u_matcher.g_entry[15].track[3] -> u_matcher.g_entry[11].track[1]

   hold tt_025C_1v80
   +0.1102  u_registers.g_counter[3].count[10] -> u_matcher.dispatch_overflow
   +0.1169  u_matcher.g_entry[15].cross_column[0] -> u_matcher.g_entry[11].cross_column[1]
   +0.1197  u_matcher.g_entry[15].track[3] -> u_matcher.g_entry[11].track[1]

Run r14 after the ECO is the hand-off database. Views (``make views``,
view check passes) and power reports were built on it. Not run: an LVS of
ECO round 1 on its own (review finding T6); the final database, which
carries the seven stages that rounds 1 and 2 took out, passes lvs and drc.

Trial r15: split by load groups
===============================

Run r15 was r14's routed database copied under a new name, with an ECO
split that gives each group of loads more than 400 um from the others a
buffer of its own at the group's centre (commit ``524029c``). Round 1 took
the same 6 stages out and ended with 11 slew pins at ss, but worse ones:
the ``scan_mode`` port net, which the halfway split had served, now drove
two buffers 1 mm apart from the port's ``buf_2`` and reached 2.42 ns, and
two of the new buffers 2.43 and 2.56 ns at their inputs. The trial was
stopped in round 2 and the change reverted (commit ``42437c7``). A split
that keeps the halfway buffer and groups the loads behind it is the next
try.

A ``make eco FLOW_VARIANT=r14`` issued before that revert had taken effect
found the ECO scripts changed and ran ``r14_eco``'s rounds again, and was
stopped in round 2. It replaced the round databases, SPEF files and logs of
rounds 0 to 2. The final database, GDS, netlists and SPEF of ``r14_eco``,
the views, the power reports and the sign-off output had been written
before and were not touched (``6_final.odb`` is unchanged, and equal to
``6_1_fill.odb``). The ECO stamp was written again for the committed
scripts.
