# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r24 after the ECO](runs/r24_eco_route.png)

**The current RTL is not signed off.** The RTL changed twice after run r24.
Commit `c2bf8e1` made the seed queue read 32 seeds ahead instead of 16, and
the matcher rank a window once those seeds show a later module and none of
the window's module inside it, so that the first window of a module meets
44 cycles with up to 16 seeds of its module and 16 of earlier modules
queued (bench run `seeds`, phase 3: 41 cycles). Commits `560288a` and
`1c42e00` mend a fault of that change: after a marker pair the queue
dropped on stale flags and lost seeds of the next window's module (design
review, row N13; phase 4 of `seeds` fails on the RTL before and passes
now). They also shorten the paths that run r28 and trial t28 found.

That RTL has no closed layout. Run r25 (`fb69c63`) and run r26 (`707e66b`)
are recorded in `runs/r25_module_windows.rst`, and runs r28 (`560288a`) and
r29 (`1c42e00`) in `runs/r28_stale_flags.rst`. Run r29, `make signoff
SIGNOFF_ARGS=--record` of `1c42e00` on 14 threads, routed without
global-route overflow and without detailed-route violations, and its ECO
reached -1.563 ns setup and -0.011 ns hold with no pin over the slew limit
after round 2 of 4 (the ECO's own measure). It was stopped in round 3, so
the current RTL has no sign-off result, and `make signoff` of the current
main is expected to fail timing.

The last signed-off layout is run r24 of commit `22761e6`, whose RTL is that
of `d1c4928` with 16 read-ahead places: `make signoff SIGNOFF_ARGS=--record`
ended with status 0 and `SIGNOFF PASS cluster_splitter: 29 passed`, and the
release run at `772487e` ended `SIGNOFF PASS cluster_splitter: 30 passed`
(`runs/r24_signoff.rst`). The layout figures, picture, hand-off views,
power reports and integration notes below are run r24's and describe that
RTL, not the current one. The ECO scripts (`flow/eco.mk`, `flow/eco.tcl`,
`flow/eco_split.tcl`, `flow/clock_trim.tcl`, `flow/clock_slew.tcl`) are
those that ran at `22761e6` for r24, and every `make signoff` runs them.

## Targets and measured results

Bench figures (latency and engine cycles) are those of the current RTL,
from `signoff run signoff/cluster_splitter.toml --only
lock,design,bench,mutants,coverage` at commit `1c42e00` (verification
plan, section 7.7). The starting utilization is that of the current RTL in
run r29's floorplan. Every layout figure comes from run r24's sign-off and
project checks, of the earlier RTL, with its record in `runs/r24_signoff.rst`
and its sign-off figures in `runs/signoff.csv`. SRAM timing rests on the
macros' typical-only Liberty with a 10% derate, so every figure on an SRAM
path is an estimate.

| Target | Limit | Measured (bench: `1c42e00`; layout: run r24 of the earlier RTL) |
|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | met: +0.020 ns at ss, +2.859 at tt, +3.739 at ff |
| Hold | 0 ns or better | met: +0.039 ns at ff, +0.101 at tt, +0.264 at ss |
| Scan shift (mode `shift`) | 20 MHz, 20 ns enable budgets | met: +1.908 ns setup at ss; `scan_en` +23.806 ns and `scan_en_reg` +27.467 ns setup at ss |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds) |
| Latency | at most 44 cycles, with up to 16 earlier-module seeds ahead | met: 37 cycles with none ahead, 40 with 16 (3 extra) |
| Latency, first window of a module with up to 16 seeds of its module queued | at most 44 cycles, with up to 16 earlier-module seeds ahead | met with the module's seeds in window order: 38 cycles with none ahead, 41 with 8 or 16 (phase 3 of `seeds`) |
| The same, seeds of the module that miss the window queued ahead of its own | at most 44 cycles | **not met**: 52 cycles with 12 such seeds and 16 ahead (probe, reverse window order); pending row |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | current RTL: 51,108 instances after synthesis, of which 7 SRAM macros (6,326 flip-flops, run r29); run r24: 43,375 and 41,495 cells at sign-off, buffers and ties aside |
| Starting utilization | 45% (requirements), within one point | **not met**: 46.9% on the fixed outline (current RTL, run r29's floorplan; 45.3% in run r24); 45% needs a die over the 5.10 mm2 limit; pending row |
| Off-list instances | 0 at every stage | 0 at every stage and after the ECO |
| Die area | at most 5.10 mm2 | 5.080 mm2 |
| Global route overflow | 0 | 0 (run r23) |
| Slew and capacitance | 1.0 ns, Liberty limits | none over at any corner (worst 0.796 ns at ss, an SRAM address pin) |
| Clock slew | 150 ps at tt | met: 129.84 ps, 0 of 5,186 register clock pins over |
| Clock skew (core), every sink of `clk` | 0.6 ns | 0.500 ns at ss, 0.258 ns at ff |
| Port skew | 0.5 ns | 0.284 ns at ss (`clk`, mode `func`) |
| Idle standard-cell power | at most 15% | 11.7% |
| Static IR drop | 3% per rail | 0.200% on VDD, 0.201% on VSS |
| DRC, LVS, antennas | clean | clean |
| Scan chains | 8, every flip-flop | 8 chains, 5,186 registers shift |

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
  `560288a` and `1c42e00`. Bench 16 of 16, among them the held-request sweep
  of `reset_core`, phase 3 of `seeds`, which fails on the RTL of `1d74cd8`
  with 52 cycles, and phase 4 of `seeds`, which fails on the RTL of
  `3558e63`. Coverage 99.16% of lines, mutants 28 of 30 and 19 of 20,
  four-state reset simulation passing, the read-data load copies of the
  seed queue still failing. Three surviving mutants are listed in the
  verification plan.
- The floorplan check holds the starting utilization to 45% within one
  point again, and reports the listed miss below.
- Layout, sign-off, hand-off views and power reports of the earlier RTL, run
  r24 (`runs/r24_signoff.rst`).

Open:
- Layout of the current RTL. Run r29 (`1c42e00`) routed cleanly but stood at
  -2.86 ns setup in the flow's final report and at -1.563 ns setup and
  -0.011 ns hold after ECO round 2, when it was stopped
  (`runs/r28_stale_flags.rst`). The binding path runs from the header
  store's `header_data` through the matcher's module compares and the pop
  into the seed queue's head register; the matcher's unit gate enable
  follows. A compare of the next head seed's module made a cycle ahead was
  not tried. No sign-off, hand-off view, power report or integration figure
  exists for the current RTL.
- Starting utilization: 46.9% on the fixed outline against 45% within one
  point (run r29's floorplan: 391,202 um2 of cells after the scan swap and
  49,177 um2 of taps with 1,897,943 um2 of SRAM). 45% would need a core of
  about 5.20 mm2, more than the 5.10 mm2 die limit allows even without
  margins. Listed in `signoff/pending` as `project:floorplan:starting_utilization`;
  the floorplan check reports it as a listed miss.
- Latency when seeds of the window's module that miss it are queued ahead of
  its own seeds: one cycle for each, 52 cycles in a probe with the seeds in
  reverse window order (interface specification, section 3.4; row in
  `signoff/pending`). Three designs were run (`runs/r25_module_windows.rst`);
  each leaves this case at 51 or 52 cycles.
- Root clock gate enables. The unit gates sit in one column at the clock
  root, so their enables are the binding paths. In run r24 the worst setup
  path (+0.020 ns at ss) is the register file's unit gate enable.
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
signoff/cluster_splitter.toml --only lock,design,bench,mutants,coverage`, the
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
