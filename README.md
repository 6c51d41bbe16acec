# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r14 after the ECO](runs/r14_eco_route.png)

The design is **not signed off**. Run r14 after its ECO stage is the best
routed database and the hand-off database: its complete sign-off, with the
pending list `signoff/pending` as committed, leaves open only the two items
on that list (`scan_en` in mode `shift`, slew), and every project check
passes on it, the core clock skew included. The open items are listed
under Status.

## Targets and measured results

The RTL is frozen at commit `3a26c02`. The figures below come from run r14
(flow stages of commit `8b90a7a`, ECO rounds of commits `e648b87` and
`98c1c64`, the last two rounds run by hand on the first round's database
with the commands of `flow/eco.mk`), recorded in
`runs/r14_route_layers.rst` and `runs/signoff.csv`. The project's checks
were run one by one on the same database, as `make signoff` runs them.
Later commits change no input of the flow or the ECO. SRAM timing rests on
the macros' typical-only Liberty with a 10% derate, so every figure on an
SRAM path is an estimate. The planned size is about 44,700 cells at one
engine: the requirements give about 38,000 for the plan's two engines, and
one engine with the shared logic synthesizes to 44,691.

| Target | Limit | Run r14 after the ECO | Run r13 after the ECO (before) |
|---|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | met: +0.031 ns at ss, +3.24 at tt, +4.07 at ff | met (+0.030 ns at ss) |
| Hold | 0 ns or better | met: +0.047 ns at ff, +0.110 at tt, +0.306 at ss | met (+0.027 ns at tt) |
| Scan shift (mode `shift`) | 20 MHz, `scan_en` free | -18.36 ns at ss on every SE pin (`scan_en` bound); other paths met | -39.24 ns at ss |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds) | same RTL |
| Latency | at most 44 cycles | 37 cycles | same RTL |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | 44,691 after synthesis | 44,691 |
| Off-list instances | 0 at every stage | 0 at all seven stages and after the ECO | 0 |
| Starting utilization | 45% | 45.3% (floorplan check) | 45.3% |
| Die area | at most 5.10 mm2 | 5.080 mm2 | 5.080 mm2 |
| Clock skew (core) | 0.6 ns | 0.476 ns at ss, 0.173 ns at ff (met) | 1.797 and 0.636 ns |
| Port skew | 0.5 ns | 0.165 ns at ss (met) | 0.474 ns at ss |
| Idle standard-cell power | at most 15% | 12.9% (1.888 of 14.687 mW, met) | 13.7% |
| Static IR drop | 3% per rail | 0.2723% (4.90 mV, worst rail; met5 strap ends) | 0.2745% |
| Slew and capacitance | 1.0 ns, Liberty limits | 11 slew pins at ss, none at tt; none over capacitance | 88 and 0 |
| Clock slew | 150 ps at tt | passes (137 ps) | passes (140 ps) |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | clean | clean | clean |
| Antennas | clean | clean | clean |
| Scan chains | 8, every flip-flop | 8 chains, 4,332 registers shift | same |

The r13 skew figures are those of the current skew check, which extracts
each corner with its own rules (before commit `8f2fca5` it read the flow's
nominal-RC SPEF and gave 1.589 and 0.772 ns).

## Status

Closed:
- Interface specification, block plan, design-review tables (the plan, the
  one-engine change, the closure changes, the SRAM clock change, the clock
  trim), reference model and generated bench cases.
- RTL, frozen at commit `3a26c02`, with `SPLIT_ENGINES` = 1. Bench,
  coverage (99%) and mutants (29 of 30, 20 of 20) pass in CI.
- Outline for 45% starting utilization (2,734.24 x 1,822.40 um core, 5.08
  mm2 die), held by the floorplan check, which fails the old outline.
- Clock structure with equal gate levels, trunks from the root point, leaf
  split and balancing chains on the register branches; the SRAM clock pins
  get no chains and share trunks through hub buffers (specification,
  section 5.1).
- Core clock skew (run r14): global routing keeps all of met3, the
  horizontal layer of the channels, so 3 clock nets go round them instead
  of 27, and each ECO round trims the tree's chains against the extracted
  wires (`flow/clock_trim.tcl`). 0.476 ns at ss and 0.173 ns at ff.
- ECO stage on the routed database (`make eco`, run by `make signoff`):
  clock trim, repair at ss, tt and ff, and a buffer halfway along each net
  that `repair_design` leaves over its limits (a `clkbuf_16` on clock
  nets), in three rounds at most.
- Setup in mode `func` and hold in both modes at every corner, the port
  skew, the clock slew and the idle ratio.
- The flow bounds `scan_en` instead of leaving it false for setup, so it is
  built as a tree: 6.07 ns from the port to its last SE pin at ss, against
  31.7 ns in run r13.
- Hand-off views (`make views`) and their check, and the power reports
  (`make power-reports`), built on run r14 after the ECO.

Open (rows in `signoff/pending`, details in `runs/r14_route_layers.rst`):
- 11 slew pins at ss, none at tt: a reset-derived net whose loads sit in
  two groups 1 mm apart behind one split buffer (1.205 ns, with its four
  antenna diodes), and SRAM data inputs at the end of long nets with many
  antenna diodes (worst 1.14 ns). The ECO's split puts one buffer on each
  such net, halfway to its loads. A buffer for each group of loads instead
  (trial r15) left the `scan_mode` port net at 2.42 ns and was reverted;
  grouping the loads behind the halfway buffer is the next step.
- `scan_en` in mode `shift` misses its 12.475 ns bound by 18.36 ns at ss.
  The bound counts the port's 20 ns input budget and, through the input
  delay's reference pin, the tree's 5 ns latency. The locked bound
  (`max_delay_ns`) and the 20 ns scan input budget cannot both hold on a
  port that feeds both clock domains; in a 50 ns shift cycle the enable has
  about 23 ns to spare.
- The macro clock pins are outside the core skew script; the SRAM clock
  pins are clocked ahead of the registers on purpose (review finding M2).
- A double-spacing rule on the clock trunks did not route (GRT-0273 on 36
  nets); clock nets keep the default rule.
- Release 1.0 has not been made: `signoff run --release` allows nothing
  open, and the items above are.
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
clean clone of commit `98c1c64` it took 8 minutes on six cores.

`make signoff` builds the flow to GDS (variant `base`, or
`FLOW_VARIANT=NAME`), runs the ECO rounds on the routed database into
variant `NAME_eco`, and then runs the off-list count of every stage, the scan
check, the floorplan check, the four-state reset simulation, the scan shift
simulation (`make scan-sim`), the idle power ratio (`make idle-power`), the
core clock skew (`make clock-skew`) and `signoff run` on the ECO's result
(`SIGNOFF_ARGS` passes options such as `--record`). For run r14 the flow
took about one hour on 8 threads, the ECO about 40 minutes and the checks
about 40 minutes. Each stage runs again only when its inputs change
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
- `doc/integration.rst`: integration notes for the chip (run r14 after the ECO)
- `runs/runs.rst`: run table, with a record of each run
