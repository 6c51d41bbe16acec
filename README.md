# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Placed block, run r03](runs/r03_place.png)

The design is **not signed off**. It has been taken through placement and
global routing. Clock tree, detailed routing, GDS and the full sign-off run
are still open (see Status).

## Targets and measured results

The figures come from commit `88219b0` (RTL and bench) and the placement run
r03 recorded in `runs/`. Placement figures are at the slow corner with ideal
clocks and no extracted parasitics, and SRAM timing rests on their
typical-only Liberty, so they are estimates until the routed sign-off run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 1.60 V, 100 C | setup WNS +1.18 ns after detailed placement | run r03 |
| Hold | 0 ns or better at ff | +0.08 ns after detailed placement | run r03 |
| Engine cycles per cluster | at most 32 | 15.2 (one engine) | bench `workload` |
| Latency, last cluster word to first piece | at most 44 cycles | 33 cycles | bench `latency` |
| Standard cells | about 38,000 planned | 44,826 after synthesis | run r03 |
| Off-list instances | 0 at every stage | 0 after synthesis, floorplan and placement | run r03 |
| Utilization | 45% at the start | 43.7% after placement | run r03 |
| Global route overflow | 0 | 0 | run r03 |
| Clock skew (core) | 0.6 ns | not measured yet | open |
| Idle power | at most 15% of full load | not measured yet | open |
| Static IR drop | 3% per rail | not measured yet | open |
| DRC, LVS, antennas | clean | not run yet | open |

## Status

Closed:
- Interface specification, block plan, design-review table, reference model
  and generated bench cases.
- Full RTL with `SPLIT_ENGINES` = 1, chosen by the first synthesis (run r01).
- Self-checking testbench with eleven runs. `signoff run --only
  lock,design,bench,mutants,coverage` passes.
- Approved cell list from the kit's transistor netlists, off-list count and
  scan check, each seen to fail on a bad input.
- Constraints for modes `func` and `shift`, floorplan, pins, power grid, scan
  swap and stitch (eight chains), and placement. `signoff run --early` on the
  placed database passes its checks.

Open:
- Clock tree, detailed routing, antenna repair, fill and GDS, and a complete
  `signoff run` in both modes (so no figure yet for skew, power, IR drop, DRC
  or LVS).
- Scan shift simulation through every chain, the idle power ratio script and
  the clock skew script.
- Two mutants survive that change only power (a clock gate enable stuck
  open), and one lost reset that no legal reset sequence exposes. They are
  listed in the verification plan.
- The outline was sized for two engines. With one engine the placed
  utilization is 43.7% against the 45% starting target.

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the sky130A kit with its SRAM macros
(`$PDK_ROOT`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the cell-list, model and case checks, `signoff run
signoff/cluster_splitter.toml --only lock,design,bench,mutants`, the flow
through global placement with the off-list count, the floorplan and scan
check and `signoff run --early`. On a clean clone of commit `a39f42a` it took
19 minutes. Other targets: `make bench`, `make synth`,
`make floorplan`, `make place`, `make xcheck` (four-state reset simulation)
and `make signoff`.

## Documents

- `doc/specification.rst`: block specification and physical plan
- `doc/interface.rst`: ports, words, registers and resets
- `doc/verification.rst`: bench runs and what each checks
- `doc/design_review.rst`: review findings and their coverage
- `runs/runs.rst`: run table, with a record of each run
