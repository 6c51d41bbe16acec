# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r23 before the ECO](runs/r23_route.png)

The design is **not signed off**. The RTL changed after the layout of run
r19 for two faults: a register access acknowledged before or during a core
reset was performed and acknowledged again while `rg_req` was held, and
seeds of earlier modules queued ahead of a cluster's seeds added one cycle
each to the latency (53 cycles with 16 ahead). Both are repaired and their
bench tests pass (verification plan, sections 7.3 to 7.5). The block was
laid out again in run r23 (commit `d1c4928`, ECO scripts of `d8fdeef`),
and had finished its four ECO rounds when this session stopped, so no
sign-off has run on its final result. The targets table gives run r23's figures so
far beside run r19's, the last run with a complete sign-off, whose RTL is
older.

## Targets and measured results

Bench figures come from `signoff run signoff/cluster_splitter.toml --only
lock,design,bench,mutants,coverage` at commit `d1c4928`, all passing. Layout figures name their run: run r19 (record
`runs/r19_sram_gates.rst`, sign-off figures `runs/signoff.csv`) or run r23
(record `runs/r22_seed_read_ahead.rst`). SRAM timing rests on the macros'
typical-only Liberty with a 10% derate, so every figure on an SRAM path is
an estimate.

| Target | Limit | Run r23 (ECO rounds, own measure at ss) | Run r19 after the ECO, with sign-off |
|---|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | +0.029 ns after ECO rounds 3 and 4 (-0.249 after round 1, where sign-off gave the same; -1.195 before the ECO); not signed off | met: +0.053 ns at ss, +2.81 at tt, +3.71 at ff |
| Hold | 0 ns or better | +0.024 ns after ECO round 4, worst of ss, tt and ff (-0.208 before) | met: +0.053 ns at ff, +0.117 at tt, +0.203 at ss |
| Scan shift (mode `shift`) | 20 MHz, 20 ns enable budgets | not measured | met: +1.995 ns at ss; `scan_en` +24.005 ns and `scan_en_reg` +27.577 ns setup at ss |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds), bench of `d1c4928` | same |
| Latency | at most 44 cycles, with up to 16 earlier-module seeds ahead | 37 cycles with none ahead, 40 with 16 (bench run `seeds` of `d1c4928`) | 37 with none, 53 with 16 (not judged then) |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | 43,375 after synthesis, of which 7 SRAM macros (5,186 flip-flops) | 44,841 after synthesis |
| Off-list instances | 0 at every stage | not counted | 0 at every stage and after the ECO |
| Die area | at most 5.10 mm2 | 5.080 mm2 (same floorplan) | 5.080 mm2 |
| Global route overflow | 0 | 0 (44 extra rip-up iterations) | 0 |
| Slew and capacitance | 1.0 ns, Liberty limits | none over at ss after ECO rounds 2 to 4 (117 and 3 before, 13 and 0 after round 1) | none over at any corner |
| Clock slew | 150 ps at tt | **missed so far**: 13 register clock pins over 135 ps at tt after ECO rounds 2 to 4, worst 194 to 211 ps (sign-off of round 1: 193.85 ps, 13 pins) | **missed**: 249 ps, 12 of 4,346 clock pins over |
| Clock skew (core), every sink of `clk` | 0.6 ns | not measured | 0.479 ns at ss, 0.194 ns at ff |
| Port skew | 0.5 ns | not measured | 0.179 ns at ss |
| Idle standard-cell power | at most 15% | not measured | 12.4% |
| Static IR drop | 3% per rail | passes in the sign-off of round 1 | 0.188% |
| DRC, LVS, antennas | clean | router and antenna check clean after each ECO round; sign-off of round 1: DRC, LVS and antenna pass | clean |
| Scan chains | 8, every flip-flop | not traced | 8 chains, 4,346 registers shift |

## Status

Closed:
- Interface specification, block plan, design-review tables, reference
  model and generated bench cases. The interface states that an
  acknowledged register access is complete through a core reset and that
  the 44-cycle latency holds with up to 16 seeds of earlier modules queued
  ahead.
- RTL with `SPLIT_ENGINES` = 1, changed after freeze for the register port
  (`request_answered`) and the seed queue's sixteen read-ahead places with
  the drop of earlier-module seeds together. Bench 16 of 16 (the held-request
  sweep of `reset_core` and the seeds-ahead judgement against 44 cycles and
  three extra cycles among them), coverage 99.10% of lines, mutants 28 of 30
  and 19 of 20, four-state reset simulation passing, all at commit
  `d1c4928`. Three surviving mutants are listed in the verification plan.
- Latency with up to 16 earlier-module seeds ahead: 40 cycles (bench run
  `seeds`), 37 with none.
- ECO: clock leaves over the clock slew target get `clkbuf_8` drivers at
  their registers, and cells left without a signal connection are removed
  in each round (run r23 removed one in its first round, and the sign-off
  of that round's database passes `structure`).

Open:
- Layout of the current RTL. Run r23 (clean clone, 8 threads) routed
  without overflow or violations and was in its ECO rounds when this
  session stopped: round 0 measured 117 pins over the slew limit, setup
  -1.195 ns and hold -0.208 ns at ss; round 1 left 13 slew pins, setup
  -0.249 ns and hold +0.016 ns; round 2 left no slew or capacitance pin,
  setup -0.026 ns and hold +0.035 ns; rounds 3 and 4 setup +0.029 ns and
  hold +0.015 and +0.024 ns with no slew pin. The ECO's final report was
  running at the stop. A sign-off of round
  1's database, run as a diagnosis beside the later rounds, passed 26 checks
  (structure, equiv, gatesim, drc, lvs, ir, goals among them) and failed
  slack, electrical and clocks with the figures above, and record against
  run r19's figures. The ECO's final result, its sign-off, the project
  checks, views and power reports were not run, so every other layout
  figure of the current RTL is open. `make signoff` on a clean clone runs
  the whole of it again (run r23: flow 1 h 49 min on 8 threads, ECO
  round 1 34 minutes).
- Root clock gate enables. The unit gates sit in one column at the clock
  root, so their enables, launched from registers 3 ns later in the tree,
  are the binding paths (pixel buffer, matcher, register file, seed queue;
  `runs/r22_seed_read_ahead.rst`).
- Clock slew at tt. Run r19's sign-off missed it (249 ps). Run r23's ECO
  splits leaves over 135 ps, but one matcher entry's registers spread over
  about 150 by 190 um, and its `clkbuf_8` for eight of them left 211 ps;
  smaller groups are the next step.
- Repeatability of global routing at 8 threads was not shown, and run r18's
  differing checksums were not looked into.
- Macro read data after the next rising edge has no timing arc in the kit
  (finding P4): only the model's 1 ns and the 0.6 ns skew bound it.
- A first window of a module with more seeds of its own module queued than
  it uses (seeds of later windows of the same module) takes one cycle more
  for each (45 cycles with 12, from a probe). Those seeds belong to other
  clusters, so they are contention and no case judges them (verification
  plan, section 3.7).
- Integration notes (`doc/integration.rst`) give run r19's clock latencies,
  port skews and pin figures; they were not measured on run r23.


## Release 1.1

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
the checks with sign-off 32 (2 h 39 min in all); for run r23 the flow took
1 h 49 min and its first ECO round 34 minutes. Each stage runs again only when its inputs change in content. Other
targets: `make bench`, `make synth`, `make floorplan`, `make place`, `make
cts`, `make route`, `make final`, `make xcheck`, `make power-sources`,
`make clock-groups` (latency by gate group), `make views`, `make
power-reports` and `make eco`. `scripts/scan_enable_paths.tcl` reports the
worst paths of each shift enable on a sign-off output folder. The approved
cell list is made by `make cells` (`scripts/approved_cells.py`).

## Hand-off

After `make signoff`, `make views FLOW_VARIANT=base_eco` and `make
power-reports FLOW_VARIANT=base_eco` build these from the ECO's database;
they are not committed. Those listed were built from run r19, whose RTL
is older than the current one; they were not built for run r23:

| View | File in `build/views/base_eco/` | Target |
|---|---|---|
| Merged GDS, SRAM layouts included | `cluster_splitter.gds` | `make views` |
| Abstract LEF: size, pins on their layers, li1 to met4 obstructed, VDD and VSS straps on met5 as pins | `cluster_splitter.lef` | `make views` |
| Liberty models, modes `func` and `shift`, at ss 100 C 1.60 V, ff -40 C 1.95 V and tt (one corner a session) | `cluster_splitter_MODE_CORNER.lib` | `make views` |
| Netlist for simulation (no supplies) and for LVS (VDD and VSS) | `cluster_splitter.v`, `cluster_splitter.pg.v` | `make views` |
| SPEF at the maximum, minimum and nominal RC corners | `cluster_splitter_max.spef`, `_min.spef`, `_nom.spef` | `make views` |
| SDC of modes `func` and `shift`, values resolved | `cluster_splitter_MODE.sdc` | `make views` |
| View check (ports, directions and bus widths of LEF, Liberty and netlists against the RTL top) | | `make views` |
| Power reports, full load and idle (excerpts in `runs/r19_sram_gates.rst`) | `build/power_reports/base_eco/` | `make power-reports` |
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
