.. Run record: run r30, the module compares made a cycle ahead, and the
   ECO's setup repair.

=====================================================================
Run r30: module compares a cycle ahead
=====================================================================

Run r29 (``r28_stale_flags.rst``) routed ``1c42e00`` clean but stood at
-1.563 ns after ECO round 2. Its worst paths, read with OpenSTA on round 2's
database and parasitics at ss, were:

=================================================================  ========  =========
Endpoints                                                          Worst ns  Endpoints
=================================================================  ========  =========
Loads of the pop: the seed queue's head register, head select and  -1.563    149
pointers, the matcher's ``seed_ahead`` and entry gate enables
(worst path from ``header_data`` through the module compares)
The pixel banks' read gate enables (from ``header_data`` through   -1.25     4
the head marker and the even-row read)
The matcher's unit gate enable (from ``buffer_count`` through the  -1.17     1
fill)
``places_module_count`` and ``places_module_inside`` (from         -0.76     7
``buffer_head`` through the place age compares)
The output's spare gate and the register block's event gate        -0.69     2
enables (from ``pc_ready``)
The engine's ``owner_row``, predictor and sum registers            -0.28     28
=================================================================  ========  =========

The worst path of each of the first five classes was read in full; the
rest were counted by endpoint (191 endpoints in all).

The RTL change of ``d3fb391``
=============================

- The matcher's module compares (the head seed's and the held entries'
  module against the window's) and the marker test of the header are
  registers, made a cycle ahead against the module that the window has in
  the next cycle: the header store's arriving read data in ``HEAD_READ``,
  and the header register otherwise. The head seed's compare is made for
  the seed that moves up next and for the seed at the head, and the head
  load only selects.
- The seed queue registers its fill and its place flags from the next
  pointers.
- The output's spare gate and the register block's event gate no longer
  take ``pc_ready`` in their enables.

Bench figures are unchanged; the checks are in the verification plan,
section 7.8.

Run r30
=======

``make signoff SIGNOFF_ARGS=--record FLOW_CORES=13 ECO_CORES=13`` of
``d3fb391`` on a clean clone, under ``taskset`` on 13 cores. The flow from
synthesis to GDS took 1 h 26 min (placement 12 min, tree 5, global routing
with its repair 27, detailed routing 36, final report and GDS 4).

- Synthesis: 51,602 instances with the 7 macros, 6,364 flip-flops.
- Floorplan: starting utilization 47.0% (393,733 um2 of cells after the
  scan swap and 49,177 um2 of taps), the listed miss.
- Placement (read with OpenSTA at ss, placement parasitics, ideal clocks):
  -0.98 ns, worst at the places' ``places_module_inside`` (the window
  compare of the 32 places), then the engine's ``owner_row``.
- Clock tree stage: the repair ended at -0.017 ns with one endpoint
  failing (run r29: -0.665 ns, 108).
- Global routing: no overflow after 19 extra iterations, 5,018,321 um of
  wire.
- Repair after global routing: ``repair_timing`` found 296 endpoints
  failing, started at -1.391 ns (``u_matcher.held_below``) and ended at
  -0.446 ns with 2 (r29: -2.696 to -0.917 ns).
- Detailed routing: 49,649 violations after the first pass, none after
  eleven iterations; the routing after antenna repair (2,952 diodes in
  three passes) ended with none as well.
- The flow's final report on the extracted design: -0.75 ns setup, -1.01
  ns TNS, 3 setup violations, 307 hold violations and 149 pins over the
  slew limit. ``clk`` min period 12.72 ns.

The worst setup path of the routed database (OpenSTA at ss on the ECO's
round-0 extraction, -1.233 ns) runs from the header store's SRAM read data
to the new ``held_below`` register. The macro's view launches its read data
from the falling edge, so the arriving module has half a cycle: 2.7 ns of
wire from the macro to the matcher and 3.4 ns of compare and select.

ECO
===

The first ECO, with the scripts of ``d3fb391``, measured -1.233 ns setup
and -0.713 ns hold in round 0. In round 1 its setup repair, which ran after
the clock trim, the leaf splits, ``repair_design`` and the net splits,
stopped with GRT-0703 at its first move, and again without buffering.
Run r29's rounds 1 and 2 had stopped the same way, so neither run's ECO had
repaired setup paths. Two trial sessions on r30's routed database showed
the cause:

- With nothing changed before it, the same repair ran to the end, from
  -1.233 to +0.003 ns (36 cells resized, 2 buffers, 2 clones, 11 pin
  swaps).
- After the round's changes it stopped again, also with the global routing
  session ended and started anew before it; with sizing and pin swaps
  alone it reached -0.222 ns from -0.720 ns.

The first ECO was stopped in round 1, and commit ``5d0d760`` repairs setup
first on the round's database as it stands, then again after the changes,
with sizing and pin swaps as the last fallback. ``make signoff`` was started
again in the same clone at ``5d0d760``; the flow's stages stayed current by
their content, and the ECO ran again from round 0.

Rounds 0 to 4 at ``5d0d760`` (the ECO's own measure, extracted parasitics,
the worst over its corners; "first repair" is its estimate after the
repair on the round's database as it stands, "trimmed" after the clock
trim and leaf splits):

=====  =====================================  ==========  =============  ===========  ===========  =========
Round  Clock trim before the round            Slew pins   First repair   Trimmed      Setup ns     Hold ns
=====  =====================================  ==========  =============  ===========  ===========  =========
0      none (the routed database)             217         --             --           -1.233       -0.713
1      56 changes, mean rise 0.197 ns, 11     7           -0.027         -1.094       -0.278       -0.219
       SRAM pins; 7 leaf nets split
2      28 changes, mean rise 0.200 ns, 12     1           -0.008         -0.171       -0.276       -0.034
       SRAM pins
3      7 changes, mean rise 0.144 ns, 2       0           +0.022         -0.080       -0.062       +0.014
       SRAM pins
4      22 changes, mean rise 0.189 ns, 9      0           +0.005         -0.197       -0.317       +0.007
       SRAM pins
=====  =====================================  ==========  =============  ===========  ===========  =========

The rounds took 21, 18, 15 and 16 minutes. The repair after the trim
stopped with GRT-0703 or RSZ-0074 in every round and went on with sizing
and pin swaps. Read with OpenSTA at ss on round 4's database and
parasitics, five endpoints fail: ``held_below`` at -0.32 ns (the header
SRAM's read data, whose clock pin the trims had moved later), the header
store's unit gate enable, ``seed_equal``, ``seed_ahead[1]`` and the seed
queue's port gate enable (-0.04 to -0.06 ns). Each trim raised the mean
register arrival by up to its limit of 0.2 ns and moved SRAM clock pins,
which took back what the round's first repair had gained.

``make signoff`` was stopped in its checks after round 4, and commit
``908ea25`` lets the ECO continue from a given round with repair-only
rounds (``ECO_FROM``; no clock trim or leaf split). ``make signoff
SIGNOFF_ARGS=--record FLOW_CORES=13 ECO_CORES=13 ECO_FROM=5 ECO_ROUNDS=7``
was then run in the same clone at ``908ea25``.

Rounds 5 to 7, repair-only (the ECO's own measure as above):

=====  ==============  ===========  =========  =======
Round  First repair    Setup ns     Hold ns    Minutes
=====  ==============  ===========  =========  =======
5      +0.007          -0.367       +0.007     11
6      +0.005          -0.314       +0.007     8
7      +0.005          -0.319       +0.007     7
=====  ==============  ===========  =========  =======

No pin was over its slew or capacitance limit after any of them. Each
round's repair reached 0 ns by its estimate, and the routed round came back
at about -0.32 ns. The worst endpoint of round 4 was ``held_below``, and
the repair of each later round started there. The resizer estimates the
nets that it changes from the placement, and the read data of the header
macro reaches the matcher through about 2.7 ns of buffered wire (round 0's
extraction), which the router takes round the macros, so the routed wire is
longer than the estimate. The repairs cannot close a half-cycle path of
this length; the RTL has to give it more time.

The next RTL step (not committed to ``main``)
=============================================

Branch ``summary-bounds`` (commits ``7bb6e60`` and ``f4c0499`` on
``83f6243``) makes the module compares from ``header_data`` in a new state
``HEAD_LOAD`` between ``HEAD_READ`` and ``HEAD_START``, which gives them a
whole cycle and adds one cycle to each window, and makes the places test
the window against both bounds, taken with the window, instead of a 10-bit
subtraction in front of the summary (assertion ``inside_by_bounds``). Its
two commits were taken onto ``908ea25`` in a clean clone and ``.ci/run``
was run there with an empty HOME: bench 16 of 16 (``latency_cycles`` 38,
``seeds_ahead_latency_cycles`` 41, ``seeds_ahead_extra_cycles`` 3,
``module_windows_latency_cycles`` 42, ``cluster_interval_cycles`` 15.3),
coverage 99.20% of lines (743 of 749) and 99.08% of branches (322 of 325),
mutants 28 of 30 and 19 of 20 with the same three survivors, and
``xcheck``. The reverse-order probe of interface section 3.4 was not run
on it. ``inside_by_bounds`` failed once, on a first copy whose high-bound
registers were reset to 0 beside a low bound of 0, in ``reset_core`` and
``reset_both``. The branch was not laid out.

Sign-off of round 7
===================

.. image:: r30_eco_route.png
   :alt: Run r30 after ECO round 7

After round 7 (the last), the ECO's final report and GDS, the project's
checks and ``signoff run signoff/cluster_splitter.toml -D variant=base_eco
--record`` ran on the ECO's result in the same ``make signoff``, which
ended with status 1 (``make signoff: failed: clock-skew signoff-run``).

- Off-list count: 0 at every stage and after the ECO. Scan check: 6,364
  scan flip-flops, none failing, at every stage from placement. Floorplan
  check: passed with the listed miss (47.0%), and failed without it, as
  expected. Four-state simulation, scan shift simulation (and their
  broken copies failing) and idle power (10.7% of the workload's
  standard-cell power, limit 15%) passed.
- Core clock skew (``scripts/clock_skew.sh``): 0.943 ns at ss, over the
  0.6 ns target, from ``u_registers.g_counter[8].count[1]`` (6.059 ns) to
  ``u_seed_queue.taking_before`` (7.003 ns); 0.378 ns at ff. SRAM clock
  pins 6.078 to 6.419 ns at ss.
- ``signoff run``: ``SIGNOFF FAIL cluster_splitter (not signed off): 28
  passed; failed: slack``. Setup in mode ``func`` at ss -0.3222 ns, 2 of
  13,234 endpoints, worst from ``u_header_store.u_sram.u_macro/dout1[23]``
  to ``u_matcher.held_below``; the same path leads at tt (+2.229 ns) and ff
  (+3.328 ns). Hold +0.067 ns at ss, +0.006 ns at tt and +0.013 ns at ff,
  at the seed queue's macro data inputs. Mode ``shift`` setup +0.701 ns at
  ss. Clock slew 134.66 ps at tt, no pin over 150 ps. Port skew of ``clk``
  in mode ``func`` 0.274 ns at ss (limit 0.5). IR drop 0.226% on ``VDD``
  and 0.225% on ``VSS``. Power 63.48 mW at tt on the workload. DRC, LVS,
  antenna, equivalence, gate-level simulation, bench, mutants and coverage
  passed. The recording run wrote its figures to the clone's
  ``runs/signoff.csv``; they were not taken into the repository, whose
  recorded figures stay run r24's.

No hand-off views or power reports were made from run r30.
