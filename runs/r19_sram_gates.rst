.. Run record: trials t26 and t27 and run r19, the SRAM port clock gates and the shift enables.

==========================================================================
Trials t26 and t27 and run r19: SRAM port clock gates and shift enables
==========================================================================

Run r18 left the core skew with the SRAM clock pins at 2.034 ns at ss and
one shift enable on two clock domains. The change that answers both (RTL
after freeze: ``scan_en_reg`` and a clock gate per SRAM port with one
unselected edge after each access; the clock structure, balance and trim
that move the SRAM pins behind their gates to the registers' mean; the
constraints and the stitch of the second enable) was judged in the runs
below. Every figure names its run.

Trial t26: the SRAM port gates on this machine's first build of the new RTL
===========================================================================

The build folder of the working checkout ran the RTL with the SRAM port
gates (commit ``2be4506`` and its working changes, before the shift-enable
flow change was merged) with 8 threads, first to the tree stage several
times, then to GDS and through the ECO. Each step below decided a change
that run r19 carries.

Tree stage (placement parasitics, ss, ``make clock-groups``-style report of
``scripts/clock_groups.tcl`` on ``4_cts.odb``):

- First tree: the SRAM hubs were grouped where global placement had left
  the port gates, 17 to 1,063 um from their pins, so three hubs served 14
  gates, one of them seven gates up to 1,436 um away (review finding P1).
  The gates are now moved beside their pins before the hubs are grouped:
  six hubs for 3, 2, 2, 3, 2 and 2 gates.
- With the wrapper's select registers (one unselected edge after each
  access, review finding P3) behind each pin's ``clkbuf_8``, those
  registers, placed by their logic up to 1 mm from the pin, gave the
  ``clkbuf_8`` up to 0.61 ns of slew. They are now moved beside the pin
  with it: 0.09 ns.
- The SRAM pins then arrived at 5.08 to 5.24 ns, within the registers'
  5.10 to 5.78 ns (register mean 5.274 ns, after three SRAM passes of 35, 8
  and 1 chain cells).
- The register balance took 411, 246 and 220 cells in its three passes
  (run r17: 285, 102 and 121), and the registers came out 0.66 ns later
  than in r17's tree (latest 5.78 against 5.12 ns). The unit gate enables
  of the seed queue and the pixel buffer missed setup by 0.50 and 0.17 ns
  (r17's tree: +0.03 and +0.54 ns), since their gates keep the root's
  clock. A variant that kept the first pass's target (5.489 ns) for all
  passes (t26b, not kept) ended later still (5.94 ns) and missed by 0.73 ns.

Route and ECO (``make final``, then ``make eco``; slow corner figures of the
ECO's extraction):

- Global route: no overflow. The flow's final report: worst slack -0.55 ns
  (hold at ss in the flow's own view).
- ECO round 0: 46 slew pins, 3 over capacitance, setup -0.722 ns, hold
  -0.808 ns. The registers spread 5.054 to 7.295 ns: three registers behind
  one leaf of a matcher entry came 1.5 ns after the rest, since the routed
  leaf net (13 loads, 0.54 pF) gave a balancing ``clkbuf_2`` at its end
  0.67 ns of input slew and 1.28 ns of delay. The trim searched 1.5 ns
  below the latest register and found no plan; the reset synchronizer's
  first stage, 0.5 ns ahead of 1,300 registers and ungated, kept every
  lower window out too.
- First ECO: round 1 (no trim) 13 slew pins, setup -0.597, hold +0.045 ns;
  round 2 (no trim plan, 1.267 ns of spread) no slew pin, setup -0.627 ns;
  round 3, with the trim changed as below, put in 40 stages, and its setup
  repair stopped twice at GRT-0703, the second time without buffering, so
  the ECO ended with no database (review finding D5).
- Second ECO, with the trim searching down to the earliest register,
  allowing stages in front of a single ungated register, widening its
  window in 0.05 ns steps where no plan fits 0.5 ns, and the ECO going on
  after a second GRT-0703: round 1 planned a 0.80 ns window (5.375 to
  6.175 ns, 6 stages out, 15 in, mean rise -0.003 ns); round 2 a 0.5 ns
  window (5.590 to 6.090 ns, 53 stages in, mean rise 0.183 ns).
  Results by round: 13 slew pins, setup -0.615, hold +0.034 ns; then no
  slew pin, setup -0.652, hold +0.012 ns.
- The setup misses after round 1 are two unit gate enables alone: the
  matcher's (-0.597 ns; its enable comes from the header register, 5.71
  ns of clock latency, through 25 cells and a 22-load net of 0.65 pF
  across the block, while the gate's clock arrives at 1.33 ns) and the
  pixel buffer's (-0.44 ns). Every other endpoint had +0.13 ns or more.

Trial t27: the shift enables on a routed database
=================================================

A clone of the shift-enable change (RTL of commit ``488682e``, the flow and
constraints of the change, the clock scripts of run r18) ran ``make final
FLOW_VARIANT=scan`` on 4 threads, and then ``signoff run
signoff/cluster_splitter.toml -D variant=scan --only timing,crossings -j 4
--out build/signoff/scan_timing``. It had no ECO stage and carries the SRAM
port gates without their balance, so only its scan figures are used.

- Setup of mode ``shift`` passes at ss, tt and ff (worst 1.851 ns at ss,
  on a ``reg_clk`` register path); ``crossings`` passes 11 of 11.
- The stale pending row of ``scan_en`` drew sign-off's note that nothing
  fails under it.
- An OpenSTA session on sign-off's parasitics with ``shift.sdc`` gave the
  enables' worst paths below. No path reaches from either enable into the
  other clock domain at either corner.

======  ================================  =========  ===============  ==============
Corner  From                              Endpoints  Setup slack ns   Hold slack ns
======  ================================  =========  ===============  ==============
ss      ``scan_en`` to ``clk``            4,282      +23.013          +0.646
ss      ``scan_en_reg`` to ``reg_clk``    50         +27.178          +0.505
ff      ``scan_en`` to ``clk``            4,282      +27.238          +0.305
ff      ``scan_en_reg`` to ``reg_clk``    50         +28.727          +0.205
======  ================================  =========  ===============  ==============

The run failed elsewhere, as expected without the ECO and the SRAM branch
balance: setup in mode ``func`` at ss (-1.144 ns at the matcher's unit gate
enable), hold in both modes (-0.397 ns at ss), clock slew at tt (210 ps)
and 323 slew pins at ss.

Run r19: one make signoff of the merged change on a clean clone
===============================================================

A clean clone with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` (8 threads, ``taskset`` on cores 6 to 13, an empty
``HOME``) on commit ``e8678f7``, the RTL with ``scan_en_reg`` and the SRAM
port gates, the bench, the shift-enable flow and the clock scripts. While
the detailed route ran, three commits went into the clone's checkout ahead
of the stages that read them: ``9c445b8`` (the clock trim, read only by the
ECO), ``3f00f9e`` (the ECO's second GRT-0703 case, read only by the ECO)
and ``f109c45`` (the pending list, read only by sign-off), each from trial
t26. The flow stages before the ECO read none of these files, so the run is
that of commit ``f109c45``. In the same clone, concurrently with the checks,
``make views FLOW_VARIANT=base_eco``, ``make power-reports
FLOW_VARIANT=base_eco`` and ``signoff run signoff/cluster_splitter.toml -D
variant=base_eco --release -j 4 --out build/signoff/release`` ran on cores
0 to 5.

Flow (minutes): synthesis 1, floorplan 0.7, placement 10, tree 3.6, global
route 20, detailed route 52, final 3; 89 in all, then the ECO with its final
report and GDS 38 and the checks with sign-off 32 (2 h 39 min). Synthesis gave 44,841 cells (sign-off
counts 44,834 with the macros, 43,148 without buffers and ties). Global
route: no overflow. The flow's final report: worst slack -0.37 ns in its own
view.

Tree stage: six hubs (3, 2, 2, 3, 2 and 2 SRAM port gates), 14 SRAM pin
drivers, 412 leaf buffers, register balance 342, 196 and 220 cells, SRAM
balance 25, 7 and 0 cells to a register mean of 5.247 ns at ss (placement
parasitics).

ECO rounds (slow-corner extraction of the ECO):

=====  ==========  ============  ==========  =========  ===============================================================
Round  Slew pins   Capacitance   Setup ns    Hold ns    Clock trim planned for the next round
=====  ==========  ============  ==========  =========  ===============================================================
0      85          2             -0.507      +0.005     window 5.175 to 5.675 ns, 7 stages out, 2 in, mean rise -0.099 ns,
                                                        8 SRAM pin changes
1      28          0             -0.236      +0.053     window 5.112 to 5.612 ns, 3 stages out, mean rise -0.029 ns,
                                                        1 SRAM pin change
2      0           0             +0.060      +0.051     window 5.101 to 5.601 ns, 1 SRAM pin change
3      0           0             +0.060      +0.053     no change: the rounds end on round 3
=====  ==========  ============  ==========  =========  ===============================================================

Project checks after the ECO (``make signoff``):

- Off-list cells: 0 at every stage. Scan check: 4,346 scan flip-flops at
  every stage from placement, none failing. Floorplan check: passed (45.3%
  starting utilization, 47.9% after routing, chain 7 of 50 ``reg_clk``
  registers).
- Four-state reset simulation: ``XCHECK PASS``; its lost-reset copy fails
  with 797 unknown samples, as expected.
- Scan shift simulation: ``SCAN SHIFT PASS``, 4,346 of 4,346 registers on
  eight chains (613 or 614 on chains 0 to 6, 50 on chain 7 with
  ``scan_en_reg``); the swapped copy fails on chain 3, as expected.
- Idle power: 1.916 of 15.486 mW, 12.4% (limit 15%, 2.6 points to spare);
  the SRAM macros' Liberty power falls from 4.896 mW in the workload to
  0.116 mW at idle, since their clocks stop.
- Core clock skew, every sink of ``clk`` counted (4,282 registers, 14
  select registers and 14 SRAM clock pins): 0.479 ns at ss and 0.194 ns at
  ff (limit 0.6 ns). Without the SRAM pins the figures are the same: every
  SRAM pin lies inside the registers' spread at both corners.

Clock latency from the release run's parasitics (``scripts/clock_latency.tcl``
with ``LATENCY_SPEF_DIR=build/signoff/release/parasitics``; midway between
early and late arrival, ns from the clock pin):

======  ===========  ================  =====  ========  =====  ======
Corner  Clock        Sinks             Pins   Earliest  Mean   Latest
======  ===========  ================  =====  ========  =====  ======
ss      ``clk``      registers         4,296  4.885     5.099  5.339
ss      ``clk``      SRAM clock pins   14     4.952     5.057  5.194
ss      ``reg_clk``  registers         50     1.684     1.699  1.740
tt      ``clk``      registers         4,296  2.665     2.785  2.930
tt      ``clk``      SRAM clock pins   14     2.734     2.796  2.882
tt      ``reg_clk``  registers         50     0.923     0.936  0.960
ff      ``clk``      registers         4,296  1.756     1.833  1.942
ff      ``clk``      SRAM clock pins   14     1.806     1.844  1.893
ff      ``reg_clk``  registers         50     0.617     0.627  0.643
======  ===========  ================  =====  ========  =====  ======

By gate group (``make clock-groups``, the flow's nominal-RC extraction at
ss), the register groups span 5.02 to 5.54 ns and the 14 SRAM port gates'
groups (pin and select register) 4.99 to 5.37 ns.

SRAM and scan-enable paths (OpenSTA on sign-off's release layout and
parasitics; ``scripts/scan_enable_paths.tcl`` and a session of the same
form with ``func.sdc`` for the SRAM paths):

- Read data at ss: worst setup +0.530 ns (bank 0 ``dout1[1]`` to
  ``rows_data[1]``); +3.705 ns at ff.
- Port-0 input hold at ff: worst +0.085 ns (``din0[31]`` of the low seed
  memory); +0.239 ns at ss.
- SRAM port gate enables: worst setup +0.793 ns at ss (bank 2 read gate).

==========  ===============  =========  ============================================  ===========================================
Corner      Enable           Endpoints  Worst setup (mode ``shift``)                  Worst hold
==========  ===============  =========  ============================================  ===========================================
ss          ``scan_en``      4,296      +24.005 ns at ``u_matcher.match[5]``/SCE      +0.667 ns at ``u_pixel_buffer.rows_data[28]``
ss          ``scan_en_reg``  50         +27.577 ns at ``u_registers.rg_rdata[5]``     +0.430 ns at ``u_registers.hold_data[2]``
ff          ``scan_en``      4,296      +27.621 ns                                    +0.311 ns
ff          ``scan_en_reg``  50         +28.908 ns                                    +0.175 ns at ``u_registers.hold_data[2]``
==========  ===============  =========  ============================================  ===========================================

Neither enable reaches a register of the other clock domain at either
corner.

Sign-off (``build/signoff/cluster_splitter`` of ``make signoff``, and the
release run): 27 checks pass, among them slack (setup +0.053 ns at ss at the
pixel buffer's unit gate enable, +2.81 at tt, +3.71 at ff; hold +0.053 ns
at ff, +0.117 at tt, +0.203 at ss; mode ``shift`` setup +1.995 ns at ss),
electrical (no pin over any limit), antenna, drc, lvs, ir (0.188% on VDD,
3.39 mV), constrained, crossings, goals (die 5.080 mm2) and the port skew
(0.179 ns at ss in mode ``func``). Two checks fail:

- ``structure``: one undriven pin, ``place12711.A``. The flow's routed
  database has this ``buf_2`` between ``wire15141`` and two loads; in the
  ECO's database both its pins are unconnected, so an ECO round left the
  cell in place after taking it out of its net. No check of the ECO looks
  for such a cell.
- ``clocks``: clock slew at tt, 249 ps at ``u_ingest.input_data[61]`` and
  12 of 4,346 clock pins over 150 ps, in both modes. The ECO splits clock
  nets only over the 1.0 ns slew limit, which they meet.

A first release run, started while the recording run was still writing
this run's figures into ``runs/signoff.csv``, also failed ``record``, which
compared them with run r18's. A second one after the recording run
(``--release -j 8 --out build/signoff/release2``, 27 minutes) passed 28
checks, ``record`` among them, and failed ``structure`` and ``clocks`` as
above: SIGNOFF FAIL.

Hand-off: ``make views FLOW_VARIANT=base_eco`` built every view from run
r19's ECO database. (A first start of it and of the power reports ran by
mistake in the working checkout of trial t26 and built that trial's views;
those figures are not used.) ``make power-reports FLOW_VARIANT=base_eco``
(kit's maximum-RC extraction, tt, in mW):

=======================  =========  ======
Group                    Full load  Idle
=======================  =========  ======
Clock tree               8.279      1.922
Registers                2.388      0.034
Combinational logic      5.057      0.000
Standard cells           15.724     1.957
SRAM macros, Liberty     4.896      0.116
=======================  =========  ======

Idle ratio 12.4% (1.957 of 15.724 mW) in the power reports, and 12.4% in
the idle script (1.916 of 15.486 mW, its own netlist and the flow's
extraction).

Repeatability: no second run of commit ``f109c45``'s inputs was made, so
whether global routing repeats at 8 threads was not shown for this run.
Run r18's two global routes of one input (different checksums, equal
counts) were not investigated either.
