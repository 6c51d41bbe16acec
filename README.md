# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r08 after the ECO](runs/r08_eco_route.png)

The design is **not signed off**. Run r08 after its ECO stage is the best
routed database: its complete sign-off ends SIGNOFF OPEN (24 checks pass,
every failing item on the pending list `signoff/pending`), and two of the
project's own checks fail (idle ratio, core clock skew). The open items are listed
under Status.

## Targets and measured results

The RTL is frozen at commit `3a26c02`. The figures below come from run r08
(flow stages of commit `6ceb0de`, two ECO rounds of commit `5649145`) and
from `make signoff FLOW_VARIANT=r08` and a complete `signoff run
--record` of it at commit `c972274`, recorded in `runs/r08_eco.rst` and
`runs/signoff.csv`. That run timed mode `shift` with `scan_en` against its
budget for each clock; the mode's figures with the committed bound on
`scan_en` come from a partial run on the same database (the record says
which). Later commits change no input of the flow or the ECO. SRAM timing rests on the
macros' typical-only Liberty with a 10% derate, so every figure on an SRAM
path is an estimate. The planned size is about 44,700 cells at one engine:
the requirements give about 38,000 for the plan's two engines, and one
engine with the shared logic synthesizes to 44,691.

| Target | Limit | Run r08 after the ECO | Run r07 (before) |
|---|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | met at ss, tt and ff | -1.74 ns, 83 endpoints |
| Hold | 0 ns or better | met at ss and ff; -0.005 ns at tt (1 endpoint) | -0.85 ns at ss |
| Scan shift (mode `shift`) | 20 MHz, `scan_en` free | -39.1 ns at ss on every SE pin (`scan_en` bound); other paths met | -0.20 ns |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds) | same RTL |
| Latency | at most 44 cycles | 37 cycles | same RTL |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | 44,691 after synthesis | 44,691 |
| Off-list instances | 0 at every stage | 0 at all seven stages and after the ECO | not counted |
| Starting utilization | 45% | 45.3% (floorplan check) | 45.3% |
| Die area | at most 5.10 mm2 | 5.080 mm2 | 5.080 mm2 |
| Clock skew (core) | 0.6 ns | 1.660 ns at ss, 0.829 ns at ff (fails) | not measured |
| Port skew | 0.5 ns | 0.627 ns at ss (fails) | 0.667 ns |
| Idle standard-cell power | at most 15% | 17.8% (2.860 of 16.069 mW, fails) | not measured |
| Static IR drop | 3% per rail | 0.278% on VDD, 0.273% on VSS (met5 strap ends) | not run |
| Slew and capacitance | 1.0 ns, Liberty limits | 117 and 1 pins over at ss | 622 and 13 |
| Clock slew | 150 ps at tt | passes | passes |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | clean | clean | clean |
| Antennas | clean | 1 net over (ratio 717 of 400) | clean |
| Scan chains | 8, every flip-flop | 8 chains, 4,332 registers shift | not simulated |

## Status

Closed:
- Interface specification, block plan, design-review tables (the plan, the
  one-engine change, the closure changes), reference model and generated
  bench cases.
- RTL, frozen at commit `3a26c02`, with `SPLIT_ENGINES` = 1. Bench,
  coverage (99%) and mutants (29 of 30, 20 of 20) pass in CI.
- Outline for 45% starting utilization (2,734.24 x 1,822.40 um core, 5.08
  mm2 die), held by the floorplan check, which fails the old outline.
- Clock structure with equal gate levels, trunks from the root point, leaf
  split and balancing chains (specification, section 5.1). It meets the
  clock slew limit.
- ECO stage on the routed database (`make eco`, run by `make signoff`): on
  run r08 it took setup from -1.73 to +0.015 ns and hold from -0.84 to
  +0.039 ns at the flow's corners, and slew pins from 619 to 117.
- Setup in mode `func` at every corner, and hold at ss and ff. The unit
  gate enables at the clock root meet setup after the ECO, with no RTL
  change.
- Mode `shift` leaves `scan_en` free (only `scan_mode` held); the flow's own
  setting is in `flow/constraints/flow_scan.sdc`.
- Hand-off views (`make views`) and their check, and the power reports
  (`make power-reports`), built on run r08 after the ECO.

Open (rows in `signoff/pending`, details in `runs/r08_eco.rst`):
- Hold at tt: one scan input misses by 5 ps. The flow and the ECO repair
  hold at ss and ff only.
- 117 slew pins and 1 capacitance pin at ss, on the core reset distribution
  (an `or2` driving 536 fF of wire) and on antenna diodes of long nets, which
  two ECO rounds of `repair_design` left in place.
- Core clock skew 1.66 ns at ss and port skew 0.627 ns. Seven clock nets run
  2.6 to 3.1 mm for about 0.6 mm of pin span, routed round the congested
  logic. A lower placement density overflowed global routing (run r09), and
  met2 for clock nets cut the global routes but not the detailed ones
  (0.1 ns less spread).
- Idle ratio 17.8% against 15%: the clock tree takes 2.83 of the 2.86 mW at
  idle.
- One antenna net after the ECO (three antenna passes left it).
- `scan_en` in mode `shift` misses its 12.475 ns bound by 39.1 ns at ss.
  The bound counts the port's 20 ns input budget inside it, and the flow's
  false path on `scan_en` let placement repair chain 32 buffers (26 ns).
  Timed instead against its budget for each capturing clock, `scan_en` met
  setup in the complete sign-off, but its cross-clock combinations then
  have no bound, which the early sign-off of CI rejects; the bound stays
  committed. The flow must time `scan_en` so that its tree is built.
- A double-spacing rule on the clock trunks did not route (GRT-0273 on 36
  nets); clock nets keep the default rule.
- Release 1.0 has not been made: the block's closure is still in progress.
  The views and power reports are built on run r08 after the ECO.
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
clean clone of commit `51a7318` it took 14 minutes.

`make signoff` builds the flow to GDS (variant `base`, or
`FLOW_VARIANT=NAME`), runs the ECO rounds on the routed database into
variant `NAME_eco`, and then runs the off-list count of every stage, the scan
check, the floorplan check, the four-state reset simulation, the scan shift
simulation (`make scan-sim`), the idle power ratio (`make idle-power`), the
core clock skew (`make clock-skew`) and `signoff run` on the ECO's result
(`SIGNOFF_ARGS` passes options such as `--record`). It takes about four and
a half hours on 8 cores. Each stage runs again only when its inputs change
in content. Other targets: `make bench`, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make xcheck`, `make power-sources` (supply feed points for sign-off, from
the power grid), `make clock-groups` (latency by gate group), `make views`
(hand-off views and their check, into `build/views/VARIANT`), `make
power-reports` and `make eco` (repair rounds on the routed database into
variant `VARIANT_eco`). The approved cell list is made by `make cells`
(`scripts/approved_cells.py`).

## Documents

- `doc/specification.rst`: block specification and physical plan
- `doc/interface.rst`: ports, words, registers and resets
- `doc/verification.rst`: bench runs and what each checks
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration notes for the chip (run r08 after the ECO)
- `runs/runs.rst`: run table, with a record of each run
