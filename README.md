# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r33 before its ECO](runs/r33_route.png)

**The current RTL is not signed off, and its layout misses timing.** The
RTL changed five times after run r24. Commit `c2bf8e1` made the seed queue
read 32 seeds ahead instead of 16, and the matcher rank a window once those
seeds show a later module and none of the window's module inside it, so
that the first window of a module meets 44 cycles with up to 16 seeds of
its module and 16 of earlier modules queued (bench run `seeds`, phase 3: 41
cycles). Commits `560288a` and `1c42e00` mend a fault of that change: after
a marker pair the queue dropped on stale flags and lost seeds of the next
window's module (design review, row N13). Commit `d3fb391` made the
matcher's module compares registers, made a cycle ahead. Commit `836b59e`
takes those compares from registers only: the ingest's copy of the last
header's module, or the header register after a new state `HEAD_LOAD`, so
that no macro read data feeds logic in the half cycle after the falling
edge that launches it. It also moves the seed queue's `taking_before` from
the free clock to the queue's unit clock, and puts an iteration limit on
the flow's timing repairs (specification, section 3; verification plan,
section 7.9). The bench's latency figures are unchanged by `836b59e`, and
the workload's cluster interval rose from 15.2 to 15.3 cycles.

Run r33 laid out `836b59e` from a clean clone on 12 threads
(`runs/r33_header_register.rst`). Its placement put the engine's seed
registers above pixel bank 3, up to 650 um from the engine's logic right of
that bank, and global routing needed 59 extra iterations to remove its
overflow (run r32: 19). After detailed routing (no violations) setup was
-4.151 ns and hold -3.252 ns at the ECO's round 0, and the registers' clock
arrivals at ss spread over 4.25 ns. The header macro's read data now reach
only `header_data`, with +4.42 ns at ss (run r32: -0.320 ns into
`held_below`), and `taking_before` arrives at 6.07 ns, among the other
registers. ECO round 1 found no clock trim plan, brought setup to -0.667
ns by its own estimate after its leaf splits and inserted 418 hold
buffers, and its detailed routing was stopped in its seventh iteration at
about 3,400 violations, so the round gave no routed result. No sign-off
ran on run r33.

Run r32 (`runs/r32_record.rst`) laid out the RTL of `d3fb391` and is the
last run with sign-off figures. `make signoff` ended with status 0 and
`SIGNOFF OPEN cluster_splitter (not signed off): 29 passed; open: slack`,
with setup at ss 0.320 ns short on the half-cycle path that `836b59e`
removes, and the core clock skew at ss 0.942 ns. Its figures are in
`runs/signoff.csv`, and the layout column of the table below gives them.

The last signed-off layout is run r24 of commit `22761e6`, whose RTL is that
of `d1c4928` with 16 read-ahead places: `make signoff SIGNOFF_ARGS=--record`
ended with status 0 and `SIGNOFF PASS cluster_splitter: 29 passed`, and the
release run at `772487e` ended `SIGNOFF PASS cluster_splitter: 30 passed`
(`runs/r24_signoff.rst`). The hand-off views, power reports and
integration notes below are run r24's and describe that RTL, not the
current one.

The ECO scripts changed for run r30: each round repairs setup first on its
database as it stands (in runs r29 and r30 every repair after the round's
clock changes stopped with GRT-0703 at or near its first move), and
`ECO_FROM=K` continues an ECO from round K with repair-only rounds. No ECO
script or metal change belongs to one layout alone, so none is set aside.

## Targets and measured results

Bench figures (latency and engine cycles) are those of the current RTL,
from `signoff run --only lock,design,bench,faults,mutants,coverage` on the
RTL of commit `836b59e` (verification plan, section 7.9), which `.ci/run`
gave again at `5ec5dcb`. Layout figures are run r32's sign-off and project
checks after its ECO round 4, of the RTL of `d3fb391` (`runs/r32_record.rst`,
recorded in `runs/signoff.csv`), where run r33 of the current RTL has no
sign-off. Run r33's own figures, from OpenSTA at ss on its routed database,
are named as such. Run r24's figures, of the earlier RTL and signed off,
are in `runs/r24_signoff.rst`. SRAM timing rests on the macros'
typical-only Liberty with a 10% derate, so every figure on an SRAM path is
an estimate.

| Target | Limit | Measured (bench: `836b59e`; layout: run r32 of `d3fb391`, not signed off) |
|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | **not met**: -0.320 ns at ss (5 endpoints, the header macro's read data into `held_below`), +2.239 at tt, +3.334 at ff; run r33 of `836b59e`: -4.151 ns at ss before its ECO, worst in the engine behind its seed registers, with the header path at +4.42 ns (run r24 of the earlier RTL: +0.020 at ss); pending row |
| Hold | 0 ns or better | met: +0.013 ns at ff, +0.006 at tt, +0.067 at ss |
| Scan shift (mode `shift`) | 20 MHz, 20 ns enable budgets | met: +0.701 ns setup at ss in mode `shift`; the enable paths were not read apart for run r32 |
| Engine cycles per cluster | at most 32 | 15.3 (workload), 32.0 (31-word clusters, four seeds) |
| Latency | at most 44 cycles, with up to 16 earlier-module seeds ahead | met: 37 cycles with none ahead, 40 with 16 (3 extra) |
| Latency, first window of a module with up to 16 seeds of its module queued | at most 44 cycles, with up to 16 earlier-module seeds ahead | met with the module's seeds in window order: 38 cycles with none ahead, 41 with 8 or 16 (phase 3 of `seeds`) |
| The same, seeds of the module that miss the window queued ahead of its own | at most 44 cycles | **not met**: 52 cycles with 12 such seeds and 16 ahead (probe, reverse window order), within the interface's 41 + n in both probes (verification plan, section 7.9); pending row |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | current RTL: 51,666 instances after synthesis, of which 7 SRAM macros (run r33); RTL of `d3fb391`: 51,602 (6,364 flip-flops, runs r30 and r32); run r24: 43,375 and 41,495 cells at sign-off, buffers and ties aside |
| Starting utilization | 45% (requirements), within one point | **not met**: 47.0% on the fixed outline (runs r30 and r32; 45.3% in run r24); 45% needs a die over the 5.10 mm2 limit; pending row |
| Off-list instances | 0 at every stage | 0 at every stage and after the ECO |
| Die area | at most 5.10 mm2 | 5.080 mm2 |
| Global route overflow | 0 | 0 |
| Slew and capacitance | 1.0 ns, Liberty limits | none over at any corner (sign-off `electrical`) |
| Clock slew | 150 ps at tt | met: 134.66 ps, 0 of 6,364 register clock pins over |
| Clock skew (core), every sink of `clk` | 0.6 ns | **not met**: 0.942 ns at ss, 0.380 ns at ff; run r33: register arrivals over 4.25 ns at ss before its ECO (OpenSTA, not the skew script) (run r24: 0.500 and 0.258); pending row |
| Port skew | 0.5 ns | 0.275 ns at ss (`clk`, mode `func`) |
| Idle standard-cell power | at most 15% | 10.7% |
| Static IR drop | 3% per rail | 0.226% on VDD, 0.225% on VSS |
| DRC, LVS, antennas | clean | clean |
| Scan chains | 8, every flip-flop | 8 chains, 6,364 scan registers on them; the scan shift simulation passed |

## Status

Closed:
- Interface specification, block plan, design-review tables, reference
  model and generated bench cases. The interface states that an
  acknowledged register access is complete through a core reset, and the
  latency bound with seeds of earlier modules and of the window's own module
  queued (section 3.4).
- RTL with `SPLIT_ENGINES` = 1, changed after freeze for four faults: the
  register port (`request_answered`), the seed queue's drop of
  earlier-module seeds, at `c2bf8e1` 32 read-ahead places with ranking from
  their module summary (design review, row N12), and at `560288a` the drop
  on stale flags after a marker pair (row N13), with the timing changes of
  `560288a`, `1c42e00`, `d3fb391` and `836b59e`. Bench 16 of 16, among them the
  held-request sweep of `reset_core`, phase 3 of `seeds`, which fails on the
  RTL of `1d74cd8` with 52 cycles, and phase 4 of `seeds`, which fails on the
  RTL of `3558e63`. Coverage 99.20% of lines and 99.10% of branches,
  mutants 28 of 30 and 19 of 20, the planted fault caught, four-state reset
  simulation passing, the header read-data load copies still failing
  (checks of `836b59e`, verification plan, section 7.9). Three surviving
  mutants are listed in the verification plan.
- No macro read data feeds logic in the half cycle after the falling edge
  (commit `836b59e`): every macro read goes straight into a register, and
  the matcher's module compares come from the ingest's copy of the last
  header's module or from the header register. Run r33's routed database
  gives the header macro's read data +4.42 ns at ss.
- The `limits` run checks the matcher's momentum list of a full candidate
  window (verification plan, section 3.8). The fault
  `tests/faults/rank_order_last.patch`, which no run caught before, is
  planted by sign-off's `faults` check in `make ci` and fails that run.
- The floorplan check holds the starting utilization to 45% within one
  point again, and reports the listed miss below.
- Layout, sign-off, hand-off views and power reports of the earlier RTL, run
  r24 (`runs/r24_signoff.rst`).
- Layout of the RTL of `d3fb391` to a clean route, with every sign-off
  check but slack passing and its figures recorded, run r32
  (`runs/r32_record.rst`).

Open:
- Timing closure and sign-off of the current RTL (`836b59e`). Run r33
  routed it without violations, but setup was -4.151 ns and hold -3.252 ns
  at ss before its ECO, worst in the engine's predictor and `owner_row`
  registers, behind seed registers that the placer put above pixel bank 3,
  up to 650 um from the engine's logic (`runs/r33_header_register.rst`).
  Its ECO round 1 did not route to a clean result and was stopped. The
  next run has to keep those registers by the engine,
  judged at placement and global routing before detailed routing. Rows
  `cluster_splitter:slack:setup/func/ss_100C_1v60` and
  `project:clock_skew:slow` of `signoff/pending` stay, with run r32's
  sign-off figures and run r33's, since neither target is met. No hand-off
  view, power report or integration figure exists for the current RTL.
- Core clock skew: 0.942 ns at ss in run r32 against the 0.6 ns target
  (`u_seed_queue.taking_before` latest; 0.380 ns at ff). In run r33
  `taking_before`, now on the queue's unit clock, arrives at 6.07 ns among
  the other registers, but the register arrivals spread over 4.25 ns at ss
  before the ECO (latest `u_matcher.g_entry[9].cross_column[7]` at 10.12
  ns), read with OpenSTA and not with the skew script.
- The iteration limit of 600 on the flow's timing repairs
  (`flow/global_route.tcl`) also bounds the hold repair after global
  routing, which in run r33 inserted 12 buffers for 1,113 failing
  endpoints. Whether the limit or the failing setup stopped it was not
  found. The ECO's hold repair goes without the limit.
- A fault that sends every header fetch through `HEAD_LOAD` passes the
  bench: each latency grows by one cycle and stays within 44 (verification
  plan, section 7.9).
- Starting utilization: 47.0% on the fixed outline against 45% within one
  point (run r30's floorplan: 393,733 um2 of cells after the scan swap and
  49,177 um2 of taps with 1,897,943 um2 of SRAM). 45% would need a core of
  about 5.20 mm2, more than the 5.10 mm2 die limit allows even without
  margins. Listed in `signoff/pending` as `project:floorplan:starting_utilization`;
  the floorplan check reports it as a listed miss.
- Latency when seeds of the window's module that miss it are queued ahead of
  its own seeds: one cycle for each, 52 cycles in a probe with the seeds in
  reverse window order (interface specification, section 3.4; row in
  `signoff/pending`). Three designs were run (`runs/r25_module_windows.rst`);
  each leaves this case at 51 or 52 cycles. On `836b59e` both probes meet
  the interface's 41 + n, the shuffled one on five windows exactly.
- Root clock gate enables. The unit gates sit in one column at the clock
  root, so their enables are the binding paths. In run r24 the worst setup
  path (+0.020 ns at ss) is the register file's unit gate enable; in run r30
  the register file's and the header store's unit gate enables and the
  pixel banks' read gates were among the failing endpoints after ECO rounds
  1, 3 and 4 (OpenSTA at ss on those rounds' databases).
- The ECO's clock trim raised the mean register arrival by up to its limit
  of 0.2 ns in each of run r30's rounds 1 to 4 and moved SRAM clock pins,
  which took back what each round's setup repair gained; and the repair
  after a round's clock changes stops with GRT-0703 (sizing and pin swaps
  then go on alone).
- Repeatability of global routing at a fixed thread count was not shown,
  and run r18's differing checksums were not looked into.
- Macro read data after the next rising edge has no timing arc in the kit
  (finding P4): only the model's 1 ns and the 0.6 ns skew bound it.

## Releases

The release bars passed on run r24 at commit `772487e` (see the top of this
page and `runs/r24_signoff.rst`). No version tag was made for it. Commits
after `1d74cd8` change the RTL, so that commit is the last whose RTL has a
signed-off layout.

### Release 1.1

Version 1.1 of `cluster_splitter` is the commit tagged `v1.1`. Its layout,
views and power reports are run r19's: one `make signoff` of commit
`f109c45` on a clean clone, then `make views FLOW_VARIANT=base_eco` and
`make power-reports FLOW_VARIANT=base_eco` on its result. Later commits up
to the tag change only documents, records and a report script
(`scripts/scan_enable_paths.tcl`).

**Version 1.1 is not signed off.** `signoff run
signoff/cluster_splitter.toml -D variant=base_eco --release -j 8 --out
build/signoff/release2` on run r19's result, in the same clone after the
recording run (27 minutes on 8 threads), ends SIGNOFF FAIL:

- Passed (28): lock, design, size, crossings, antenna, equiv, grid, power,
  bench, electrical, parasitics, slack, corners, placement, routing,
  coverage, macros, exceptions, constrained, sdc, ir, rtl, gatesim, lvs,
  mutants, drc, goals (the die area among them) and record. Nothing to
  judge: frozen, rebuilt, levels, faults.
- Failed, clocks: clock slew 249 ps at tt (limit 150 ps) at
  `u_ingest.input_data[61]`, 12 of 4,346 clock pins over, in both modes.
- Failed, structure: `place12711.A` undriven, a `buf_2` that an ECO round
  left unconnected.

An earlier release run, started while the recording run was still writing
run r19's figures, also failed `record`, which compared them with run
r18's; it is not used.

Release 1.0 (tag `v1.0`, run r16) stays as it was; its record is in
`runs/r16_eco_split.rst`.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 and the
sky130A kit with its SRAM macros (`$PDK_ROOT`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the cell-list, model and case checks, `signoff run
signoff/cluster_splitter.toml --only lock,design,bench,faults,mutants,coverage`, the
four-state reset simulation, the flow through global placement with the
off-list count, the floorplan and scan check and `signoff run --early`.

`make signoff` builds the flow to GDS (variant `base`, or
`FLOW_VARIANT=NAME`), runs the ECO rounds on the routed database into
variant `NAME_eco`, and then runs the off-list count of every stage, the scan
check, the floorplan check, the four-state reset simulation, the scan shift
simulation (`make scan-sim`), the idle power ratio (`make idle-power`), the
core clock skew (`make clock-skew`) and `signoff run` on the ECO's result
(`SIGNOFF_ARGS` passes options such as `--record`). For run r19 the flow
took 89 minutes on 8 threads, the ECO with its final report and GDS 38, and
the checks with sign-off 32 (2 h 39 min in all). For run r23 the flow took
1 h 49 min. For run r24 on r23's routed database, the ECO took 86 minutes
(four rounds), its final report and GDS 4, and the checks with sign-off 37.
For run r32 on 13 threads the flow took 1 h 09 min, ECO rounds 0 to 4 62
minutes, and the checks with sign-off 33 (`make signoff FLOW_CORES=13
ECO_CORES=13` rebuilds its result). For run r33 on 12 threads synthesis
to the tree took about 35 minutes, global routing with its repairs and
antenna diodes 1 h 45 min and detailed routing 56 minutes. `make
signoff ECO_FROM=K ECO_ROUNDS=N` continues an ECO from round K with
repair-only rounds.
Each stage runs again only when its inputs change in content. Other
targets: `make bench`, `make synth`, `make floorplan`, `make place`, `make
cts`, `make route`, `make final`, `make xcheck`, `make power-sources`,
`make clock-groups` (latency by gate group), `make views`, `make
power-reports` and `make eco`. `scripts/scan_enable_paths.tcl` reports the
worst paths of each shift enable on a sign-off output folder. The approved
cell list is made by `make cells` (`scripts/approved_cells.py`).

## Hand-off

After `make signoff`, `make views FLOW_VARIANT=base_eco` and `make
power-reports FLOW_VARIANT=base_eco` build these from the ECO's database;
they are not committed. Those listed were built from run r24 at commit
`22761e6` (`VIEWS CHECK PASS`), whose RTL is the one before `c2bf8e1`. None
has been built for the current RTL:

| View | File in `build/views/base_eco/` | Target |
|---|---|---|
| Merged GDS, SRAM layouts included | `cluster_splitter.gds` | `make views` |
| Abstract LEF: size, pins on their layers, li1 to met4 obstructed, VDD and VSS straps on met5 as pins | `cluster_splitter.lef` | `make views` |
| Liberty models, modes `func` and `shift`, at ss 100 C 1.60 V, ff -40 C 1.95 V and tt (one corner a session) | `cluster_splitter_MODE_CORNER.lib` | `make views` |
| Netlist for simulation (no supplies) and for LVS (VDD and VSS) | `cluster_splitter.v`, `cluster_splitter.pg.v` | `make views` |
| SPEF at the maximum, minimum and nominal RC corners | `cluster_splitter_max.spef`, `_min.spef`, `_nom.spef` | `make views` |
| SDC of modes `func` and `shift`, values resolved | `cluster_splitter_MODE.sdc` | `make views` |
| View check (ports, directions and bus widths of LEF, Liberty and netlists against the RTL top) | | `make views` |
| Power reports, full load and idle (excerpts in `runs/r24_signoff.rst`) | `build/power_reports/base_eco/` | `make power-reports` |
| Integration notes | `doc/integration.rst` | |
| Approved cell list | `build/cells/` | `make cells` (`scripts/approved_cells.py`) |

Every Liberty figure on a path through an SRAM rests on the macros'
typical-only timing and is an estimate. The tester switches `scan_en` and
`scan_en_reg` together (integration notes, section 7).

## Documents

- `doc/specification.rst`: block specification and physical plan
- `doc/interface.rst`: ports, words, registers and resets
- `doc/verification.rst`: bench runs and what each checks
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration notes for the chip
- `runs/runs.rst`: run table, with a record of each run
