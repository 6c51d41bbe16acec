# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r24 after the ECO](runs/r24_eco_route.png)

The block is **signed off** at commit `22761e6`, in run r24: `make signoff
SIGNOFF_ARGS=--record` ended with status 0, with `SIGNOFF PASS
cluster_splitter: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`. The release run that followed, `signoff run
signoff/cluster_splitter.toml -D variant=base_eco --release -j 8` at commit
`772487e` (the recorded figures committed), ended `SIGNOFF PASS
cluster_splitter: 30 passed; not applicable: frozen, rebuilt, levels,
faults`, with `record` passing against run r24's figures. Run r24 ran the ECO and every check on the routed database of
run r23 (commit `d1c4928`, whose flow inputs `22761e6` leaves unchanged):
`runs/r24_signoff.rst`. The RTL changed after the layout of run r19 for two
faults. First, a register access acknowledged before or during a core
reset was performed and acknowledged again while `rg_req` was held.
Second, seeds of earlier modules queued ahead of a cluster's seeds added one
cycle each to the latency. Both are repaired, and their bench tests pass
(verification plan, sections 7.3 to 7.5).

## Targets and measured results

Bench figures come from `signoff run signoff/cluster_splitter.toml` in run
r24 at commit `22761e6` (checks bench, goals and record; the RTL and bench
are those of `d1c4928`). Layout figures come from run r24's sign-off and
project checks, with its record in `runs/r24_signoff.rst` and its sign-off
figures in `runs/signoff.csv`. SRAM timing rests on the macros'
typical-only Liberty with a 10% derate, so every figure on an SRAM path is
an estimate.

| Target | Limit | Run r24 (after the ECO, sign-off) |
|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | met: +0.020 ns at ss, +2.859 at tt, +3.739 at ff |
| Hold | 0 ns or better | met: +0.039 ns at ff, +0.101 at tt, +0.264 at ss |
| Scan shift (mode `shift`) | 20 MHz, 20 ns enable budgets | met: +1.908 ns setup at ss; `scan_en` +23.806 ns and `scan_en_reg` +27.467 ns setup at ss |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds) |
| Latency | at most 44 cycles, with up to 16 earlier-module seeds ahead | met: 37 cycles with none ahead, 40 with 16 (3 extra) |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | 43,375 instances after synthesis, of which 7 SRAM macros (5,186 flip-flops); 41,495 cells at sign-off, buffers and ties aside |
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
  acknowledged register access is complete through a core reset. It also
  states that the 44-cycle latency holds with up to 16 seeds of earlier
  modules queued ahead.
- RTL with `SPLIT_ENGINES` = 1, changed after freeze in two places: the
  register port (`request_answered`), and the seed queue's sixteen
  read-ahead places, which drop earlier-module seeds together. Bench 16 of
  16, among them the held-request sweep of `reset_core` and the seeds-ahead
  judgement against 44 cycles and three extra cycles. Coverage 99.10% of
  lines, mutants 28 of 30 and 19 of 20, four-state reset simulation
  passing. Three surviving mutants are listed in the verification plan.
- Layout and sign-off of the current RTL, run r24 (figures above). The ECO
  drives clock leaves over 135 ps at tt from `clkbuf_8` cells. Each cell
  drives a compact group: at most four registers within 80 um. The ECO
  also removes cells left without a signal connection (design review, rows
  D6 and D7).
- Hand-off views and power reports of run r24 (`make views`, `make
  power-reports`), and the integration notes with run r24's figures.

Open:
- Root clock gate enables. The unit gates sit in one column at the clock
  root, so their enables are the binding paths. Those enables are launched
  from registers 3 ns later in the tree. In run r24 the worst setup path
  (+0.020 ns at ss) is the register file's unit gate enable
  (`runs/r22_seed_read_ahead.rst`, `runs/r24_signoff.rst`).
- Repeatability of global routing at 8 threads was not shown, and run r18's
  differing checksums were not looked into.
- Macro read data after the next rising edge has no timing arc in the kit
  (finding P4): only the model's 1 ns and the 0.6 ns skew bound it.
- A first window of a module with more seeds of its own module queued than
  it uses (seeds of later windows of the same module) takes one cycle more
  for each (45 cycles with 12, from a probe). Those seeds belong to other
  clusters, so they are contention and no case judges them (verification
  plan, section 3.7).

## Releases

The release bars pass on run r24 at commit `772487e` (see the top of this
page and `runs/r24_signoff.rst`). No version tag was made for it. Later
commits change only documents and records.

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
`22761e6` (`VIEWS CHECK PASS`):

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
