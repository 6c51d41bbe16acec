# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r06](runs/r06_route.png)

The design is **not signed off**. It has been taken through the whole flow to
GDS and through a complete `signoff run` in both modes, and the misses are
listed in `signoff/pending` (see Status).

## Targets and measured results

The RTL is frozen at commit `3a26c02`. The figures below come from run r06
(flow of commit `904662c`) and its sign-off run, recorded in `runs/`, unless
the source says otherwise. SRAM timing rests on the macros' typical-only
Liberty with a 10% derate, so every figure on an SRAM path is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C | -0.77 ns worst slack, 4 of 9,107 endpoints (unit gate enables) | sign-off, run r06 |
| Hold | 0 ns or better, ss and ff | +0.009 ns at ff | sign-off, run r06 |
| Scan shift (mode `shift`) | 20 MHz | +0.65 ns setup, +0.009 ns hold | sign-off, run r06 |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (clusters of 31 pixel words with four seeds) | bench `workload`, `seeds` |
| Latency, last cluster word to first piece | at most 44 cycles | 37 cycles (one-word cluster, four seeds) | bench `latency` |
| Standard cells | about 38,000 | 44,691 after synthesis | run r06 |
| Off-list instances | 0 at every stage | 0 from synthesis to the final database | run r06 |
| Utilization | 45% at the start | 43.8% after placement, 44.7% routed | runs r06, sign-off |
| Clock skew (core) | 0.6 ns | 0.41 ns at ss, 0.17 ns at ff | `make clock-skew`, run r06 |
| Idle standard-cell power | at most 15% of full load | 13.5% (1.79 of 13.27 mW) | `make idle-power`, run r06 |
| Static IR drop | 3% per rail | 0.27% (4.8 mV) | sign-off, run r06 |
| Clock slew | 150 ps at tt | 496 ps, 771 of 4,332 clock pins over | sign-off, run r06 |
| Slew and capacitance | 1.0 ns, Liberty limits | 1,331 pins over 1.0 ns at ss, 8 over capacitance | sign-off, run r06 |
| Global route overflow | 0 | 0 | run r06 |
| DRC, LVS, antennas | clean | clean | sign-off, run r06 |
| Scan chains | 8, every flip-flop | 8 chains, 4,332 of 4,332 registers shift | `make scan-sim`, run r06 |

## Status

Closed:
- Interface specification, block plan, design-review tables (the plan and
  the one-engine change), reference model and generated bench cases.
- RTL, frozen at commit `3a26c02`, with `SPLIT_ENGINES` = 1. The last change
  moved the input handshake registers behind port gates, for a reason from
  run r05.
- Testbench with twelve runs. Bench, coverage (99% of lines and branches) and
  mutants (29 of 30, 20 of 20 in control logic) pass in CI.
- Flow to GDS: scan swap and eight chains, unit clock gates at the clock
  root with a balancing script, routing on met1 to met4, antenna repair,
  fillers and the merged GDS (run r06).
- Complete `signoff run` of run r06 in both modes, recorded in
  `runs/signoff.csv`: SIGNOFF OPEN, 26 checks pass (lock, design, size,
  structure, bench, equiv, rtl, coverage, crossings, placement, antenna,
  grid, gatesim, parasitics, corners, power, ir, macros, routing,
  constrained, exceptions, sdc, mutants, goals, drc and lvs), and slack,
  clocks and electrical are open.
- The project's own checks on the routed design pass: off-list count per
  stage, scan check, floorplan check, scan shift simulation, idle power
  ratio, core clock skew and the four-state reset simulation.

Open (rows in `signoff/pending`, details in `runs/r06_full_pass.rst`):
- Setup: four unit gate enables at the clock root miss by up to 0.77 ns,
  because a gate there sees its clock 5.4 ns before the registers that
  launch its enable.
- Clock slew: balancing chains end on `clkbuf_2` or a delay cell that drives
  registers directly.
- Slew and capacitance at the slow corner: the flow repairs against
  estimated parasitics, and no ECO on the routed database has run yet.
- Hand-off views (abstract LEF, Liberty) and an ECO stage are not built yet.
- The one surviving mutant (`rows_odd_stage` without reset) is listed in the
  verification plan.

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
off-list count, the floorplan and scan check and `signoff run --early`. On a
clean clone of commit `e104dca` it took 15 minutes.

`make signoff` builds the flow to GDS (variant `base`, or
`FLOW_VARIANT=NAME`) and then runs the off-list count of every stage, the scan
check, the floorplan check, the four-state reset simulation, the scan shift
simulation (`make scan-sim`), the idle power ratio (`make idle-power`), the
core clock skew (`make clock-skew`) and `signoff run` on the result. It takes
about three hours on 8 cores. Other targets: `make bench`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make xcheck` and `make power-sources` (supply feed points for sign-off, from
the power grid).

## Documents

- `doc/specification.rst`: block specification and physical plan
- `doc/interface.rst`: ports, words, registers and resets
- `doc/verification.rst`: bench runs and what each checks
- `doc/design_review.rst`: review findings and their coverage
- `runs/runs.rst`: run table, with a record of each run
