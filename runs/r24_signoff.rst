.. Run record: run r24, the ECO and sign-off of run r23's routed block.

==========================================================================
Run r24: compact clock leaf groups in the ECO, sign-off of the current RTL
==========================================================================

Run r23 (``r22_seed_read_ahead.rst``) routed the current RTL clean, but its
ECO left 13 register clock pins of one matcher entry at 194 to 211 ps of
clock slew at tt, against 150 ps. The leaf split of ``d8fdeef`` put one
``clkbuf_8`` in front of groups of up to eight registers along one axis.
That entry's eight registers were spread over about 150 by 190 um, so the
one group stayed at 230 ps. It formed the same single group again in each
round, and each round only added one more buffer in series in front of
that leaf. Commit ``22761e6`` halves a leaf's registers along the longer
side until each group holds at most four registers within 80 um (width plus
height). On run r23's round-4 database this puts those eight registers in
five groups.

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` on commit ``22761e6``, in
run r23's clone (``taskset`` on 8 cores, ``ECO_CORES`` 8). The commits
between r23's clone and ``22761e6`` change only ECO scripts, records and the
README. The flow's stages therefore stayed current by their content stamps:
make found nothing to do from synthesis to ``6_final``. The changed ECO
script changed the ECO's stamp, so the ECO ran again from round 0 on r23's
routed database. The run took 2 h 14 min: ECO rounds 86 minutes, final
report and GDS 4, checks 37. ``make signoff`` ended with status 0: every
project check passed, and so did ``signoff run``.

ECO rounds
==========

The ECO's own measure after each round, from its extraction: slew and
capacitance at ss, setup at ss, hold the worst of ss, tt and ff, clock slew
at tt against the ECO's 135 ps target.

=====  =========  ============  ========  ========  ===========  =======
Round  Slew pins  Capacitance   Setup ns  Hold ns   Clock slew   Minutes
=====  =========  ============  ========  ========  ===========  =======
0      117        3             -1.195    -0.208    51 pins      2
1      13         0             -0.267    +0.018    0 (132 ps)   33
2      0          0             -0.080    +0.007    0 (130 ps)   28
3      0          0             +0.025    -0.020    0 (130 ps)   16
4      0          0             +0.025    +0.039    0 (130 ps)   7
=====  =========  ============  ========  ========  ===========  =======

- Round 1: trim plan of 20 changes (19 stages out, 2 in); 30 ``clkbuf_8``
  cells on the 5 leaves that the clock slew plan listed (51 register clock
  pins over 135 ps, worst 145 ps at ``u_matcher.g_entry[13].track[4]``);
  ``place17905``, a ``buf_8`` that the repair had left without any signal
  connection, removed; 243 cells new or resized.
- Round 2: no leaf over the target; the trim put in 65 stages; 236 cells
  new or resized.
- Round 3: the trim put in 30 stages; 31 cells new or resized. Hold went
  from +0.007 to -0.020 ns, and round 3 ran no hold repair because the
  round started at +0.007 ns.
- Round 4: no trim change; hold repair; 39 cells new or resized. Round 4
  is the last that ``ECO_ROUNDS`` allows.

Checks of make signoff
======================

- Off-list count: 0 at synthesis, at each of the six databases of ``base``
  and at the ECO's final database.
- Scan check: 5,186 scan flip-flops at placement, tree, route and final,
  none failing.
- Floorplan check: passed. Utilization 48.7% (cells 529,100 um2, macros
  1,897,943 um2). Chains 0 to 6 have 733 or 734 registers on ``clk``, and
  chain 7 has 51 on ``reg_clk``: 5,186 of 5,186 on a chain.
- Four-state reset simulation: ``XCHECK PASS``. The copy with a lost reset
  fails with 797 unknown samples, as expected.
- Scan shift simulation: ``SCAN SHIFT PASS``, every chain shifted with no
  error. The copy with swapped neighbours fails on chain 3, as expected.
- Idle power: 11.7% (2.124 of 18.178 mW at tt), ``IDLE POWER PASS``. The
  broken pairing fails, as expected.
- Core clock skew, every sink of ``clk`` with the SRAM clock pins: 0.500 ns
  at ss and 0.258 ns at ff (limit 0.6 ns), the registers alone the same.
  The copy with a delayed register fails at both corners, as expected.

Sign-off
========

``signoff run signoff/cluster_splitter.toml -D variant=base_eco --record``
ended ``SIGNOFF PASS cluster_splitter: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. It wrote 22 figures to
``runs/signoff.csv``. Excerpts from its report:

- slack: setup +0.020 ns at ss in mode ``func``, from
  ``u_registers.u_port_running.out_sync`` to the register file's unit
  gate (``u_registers.u_unit_gate``); +2.859 ns at tt and +3.739 ns at ff.
  Hold +0.039 ns at ff, +0.101 ns at tt and +0.264 ns at ss. Mode
  ``shift``: setup +1.908 ns at ss, hold as in ``func``.
- clocks: clock slew 129.84 ps at tt at ``u_output.pc_data[43]``, 0 of
  5,186 pins over 150 ps, in both modes. Port skew in mode ``func`` at ss:
  ``clk`` 0.284 ns (210 port registers, limit 0.5 ns), ``reg_clk`` 0.102 ns
  (45 port registers).
- electrical: no pin over slew, capacitance or fanout at any corner. The
  worst slew is 0.796 ns at ss, at ``u_header_store.u_sram.u_macro/addr0[7]``.
- ir: 0.200% on ``VDD`` (3.60 mV) and 0.201% on ``VSS`` (3.62 mV), both
  near the clock root.
- power: 58.9 mW at tt on the bench workload, 100% of 180,524 pins
  annotated.
- goals: 15.2 engine cycles per cluster, latency 37 cycles, 40 with 16
  earlier-module seeds ahead, die area 5.080 mm2.
- size: 41,495 cells, buffers and ties aside. ``synth_cells`` is 43,368 in
  the record: synthesis's 43,375 instances without the 7 SRAM macros.
- drc (26 minutes), lvs, antenna, equiv, gatesim, structure, routing and
  the bench, mutants and coverage checks passed.

Views, power reports and the release run
========================================

Run in the same clone, on the ECO's result:

- ``make views FLOW_VARIANT=base_eco``: ``VIEWS CHECK PASS: 25 ports agree in
  LEF, 6 Liberty models, 2 netlists and 2 SPEF; 58 checks``. The LEF
  without one pin fails, as expected. The worst model slack at ff in mode
  ``func`` is 3.731 ns for setup and 0.039 ns for hold.
- ``make power-reports FLOW_VARIANT=base_eco`` (tt, kit's max rules), in
  mW:

  ==========================  =========  ======
  Group                       Full load  Idle
  ==========================  =========  ======
  Clock tree                  10.644     2.126
  Registers                   2.642      0.035
  Combinational logic         5.220      0.000
  Standard cells              18.506     2.161
  SRAM macros, Liberty (7)    4.895      0.116
  SRAM macros, 5 mW each (7)  35.000     35.000
  ==========================  =========  ======

  The idle ratio is 11.7% (2.161 of 18.506 mW). The first try of this
  target ran while ``make signoff``'s idle power check was running. Both
  use ``build/power`` for their traces, so the first try stopped without
  its traces, and it was run again after the check.
- Clock latency (``scripts/clock_latency.tcl`` on sign-off's parasitics),
  shift enable paths (``scripts/scan_enable_paths.tcl``) and an OpenSTA
  session of the same form with ``func.sdc`` for the SRAM paths: figures in
  the integration notes. SRAM read data setup is +0.688 ns at ss. Port-0
  input hold is +0.100 ns at ff, at ``din0[25]`` of the low seed memory.
  ``scan_en`` setup is +23.806 ns at ss, and ``scan_en_reg`` setup +27.467
  ns.

- Release run: ``signoff run signoff/cluster_splitter.toml -D
  variant=base_eco --release -j 8 --out build/signoff/release``, at commit
  ``772487e``, which commits the recorded figures (28 minutes on 8 cores),
  ended ``SIGNOFF PASS cluster_splitter: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``. ``record`` passed 24 of 24 items against
  ``runs/signoff.csv``.

Picture of the ECO's final GDS: ``runs/r24_eco_route.png``
(``scripts/layout_picture.py``).
