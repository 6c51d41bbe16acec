.. Run record: run r32, the recorded sign-off figures of the current RTL.

=====================================================================
Run r32: recorded figures of the current RTL
=====================================================================

``make signoff`` of commit ``554adf6`` (RTL ``d3fb391``) on a clean clone
failed on the setup slack at ss, which no row of ``signoff/pending``
covered, and on three figures of ``runs/signoff.csv``, which still held run
r24's figures of the earlier RTL:

.. code-block:: text

   cluster_splitter:record:cell_area_um2: 5.9219e+05, recorded as 4.7992e+05 (within 9.6e+03)
   cluster_splitter:record:excepted_endpoints: 2236, recorded as 1818 (within 0.02)
   cluster_splitter:record:power_mw: 63.485, recorded as 58.9 (within 1.18)

Run r32 lays out the same RTL again and records its figures. The setup miss
and the core clock skew miss at ss stand in ``signoff/pending`` with the
figures below, and the skew script reports a listed corner as a miss
(verification plan, section 6).

Run
===

Flow and ECO on a clean clone of ``554adf6``, both on 13 threads under
``taskset``: ``make final FLOW_CORES=13`` and ``make eco FLOW_CORES=13
ECO_CORES=13`` (the default rounds 0 to 4). The checks and sign-off ran
after the clone was moved to ``98559fa``, which changes no input of the
flow or the ECO, so both were current: ``make signoff "SIGNOFF_ARGS=--record
-j 13" FLOW_CORES=13 ECO_CORES=13``.

============================  ==========  ==========================================
Stage                         Wall time   Result
============================  ==========  ==========================================
Flow to GDS                   1 h 09 min  51,595 cells after synthesis; no global-route
                                          overflow; 0 detailed-route violations
ECO, rounds 0 to 4            62 min      each round routed to 0 violations
Checks and sign-off           33 min      ``make signoff`` exit status 0
============================  ==========  ==========================================

The ECO's own measure after each round is given below. Its setup figures
equal run r30's for the same rounds.

=====  ==========  ===========  ========  ===================
Round  Setup (ns)  Hold (ns)    Slew      Cells new or resized
=====  ==========  ===========  ========  ===================
0      -1.233      -0.713       217       --
1      -0.278      -0.219       7         557
2      -0.276      -0.034       1         199
3      -0.062      +0.014       0         130
4      -0.317      +0.007       0         34
=====  ==========  ===========  ========  ===================

In each round the setup repair on the routed database reached -0.03 ns or
better by its placement estimate (+0.005 ns in round 4), and the clock trim
and routing took it back.

Sign-off
========

.. image:: r32_eco_route.png
   :alt: Run r32 after ECO round 4

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 187 s
           fail setup/func/ss_100C_1v60: -0.32009 ns (at least 0), u_header_store.u_sram.u_macro/dout1[23] to u_matcher.held_below$_DFF_PN0_/D; 5 of 13234 endpoints miss, by 0.5143 ns in all [open: ...]
   PASS  faults       1 of 1 items passed, 58 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cluster_splitter (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

The recorded figures equal those of the failing run of ``554adf6``
(``cell_area_um2`` 592,187, ``excepted_endpoints`` 2,236, ``power_mw``
63.48, ``setup_slack_ns`` -0.32009). The worst path at ss launches from the
falling edge at the header macro, whose clock pin and ``held_below``'s both
arrive 6.15 ns after the edge. The macro's read (0.39 ns), three buffers
(0.92 ns) and ten gates of the module compare (4.3 ns) need 5.59 ns, and
the half cycle less uncertainty and setup leaves 5.27 ns.

==========================================  ========================================
Item                                        Run r32
==========================================  ========================================
Setup, mode ``func``                        -0.320 ns at ss (listed), +2.239 at tt,
                                            +3.334 at ff
Hold                                        +0.067 ns at ss, +0.006 at tt, +0.013 at ff
Setup, mode ``shift``, at ss                +0.701 ns
Clock slew at tt                            134.66 ps, 0 of 6,364 pins over
Port skew, ``clk``, mode ``func``           0.275 ns at ss
Static IR drop                              0.226% on VDD, 0.225% on VSS
Power, workload at tt                       63.48 mW
DRC, LVS, antennas, gate-level simulation   pass
Bench, coverage, mutants, planted fault     16 of 16; 99.19% of lines, 99.08% of
                                            branches; 28 of 30 and 19 of 20; caught
==========================================  ========================================

The project's checks in the same ``make signoff``: off-list count 0 at every
stage and after the ECO, 6,364 of 6,364 scan registers on a chain, the
floorplan check with its listed miss (47.0%), four-state and scan shift
simulations and idle power (10.7%) passed, each broken copy failing. The
core clock skew at ss is 0.942 ns against 0.6 ns and is reported as the
listed miss; at ff it is 0.380 ns and passes:

.. code-block:: text

   late   registers only   6.068     7.009     0.942      u_seed_queue.taking_before$_DFF_PN0_/CLK / u_registers.g_counter[8].count[1]$_DFF_PN0_/CLK
   CLOCK SKEW MISS slow: listed in signoff/pending
   CLOCK SKEW PASS fast: spread 0.380 ns, limit 0.600 ns (registers only 0.380 ns)

After the figures were committed, ``make signoff-run FLOW_VARIANT=base_eco
"SIGNOFF_ARGS=-j 7 --out build/signoff/verify"`` ran on the same result in
the clone at ``3ea3c1f``, without ``--record``:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN cluster_splitter (not signed off): 30 passed; open: slack; not applicable: frozen, rebuilt, levels

Not run on this result: ``make views`` and ``make power-reports``.
