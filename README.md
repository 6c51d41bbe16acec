# Sassafras-CSPL cluster splitter

`cluster_splitter` is the seed-driven pixel cluster splitter of a tracker
trigger processor, one flat hard block on sky130 (sky130hd, approved cell
list only) at 80.16 MHz with seven SRAM macros. It joins merged pixel clusters
with track seeds by module and position, splits every cluster that two or
more seeds cross, and sends one 64-bit word per piece with its charge,
charge-weighted row and column sums and pixel count.

![Routed block, run r19 after the ECO](runs/r19_eco_route.png)

The design is **not signed off**. Run r19 (one `make signoff` of commit
`f109c45` on a clean clone with an empty build folder) meets every target
in the table below except the clock slew at tt, and its sign-off fails two
checks: `clocks` (12 clock pins over 150 ps at tt) and `structure` (one
buffer that the ECO left unconnected). Every project check passes on it,
the core skew with the SRAM clock pins counted among them. Release 1.1 is
made from run r19 and is not signed off either (see Release 1.1).

## Targets and measured results

The figures come from run r19 (record `runs/r19_sram_gates.rst`, sign-off
figures `runs/signoff.csv`). The RTL changed after its freeze for one
shift enable per clock domain and a clock gate per SRAM port (review
findings D1 to D3 and P1 to P12 in `doc/design_review.rst`). SRAM timing
rests on the macros' typical-only Liberty with a 10% derate, so every
figure on an SRAM path is an estimate.

| Target | Limit | Run r19 after the ECO |
|---|---|---|
| Core clock, setup | 80.16 MHz (12.475 ns) at ss | met: +0.053 ns at ss, +2.81 at tt, +3.71 at ff |
| Hold | 0 ns or better | met: +0.053 ns at ff, +0.117 at tt, +0.203 at ss |
| Scan shift (mode `shift`) | 20 MHz, 20 ns enable budgets | met: +1.995 ns at ss; `scan_en` +24.005 ns and `scan_en_reg` +27.577 ns setup at ss, hold +0.311 and +0.175 ns at ff |
| Engine cycles per cluster | at most 32 | 15.2 (workload), 32.0 (31-word clusters, four seeds) |
| Latency | at most 44 cycles | 37 cycles |
| Standard cells | about 38,000 (requirements); 44,700 planned at one engine | 44,841 after synthesis (sign-off: 44,834, of which 7 SRAM macros) |
| Off-list instances | 0 at every stage | 0 at every stage and after the ECO |
| Starting utilization | 45% | 45.3% (floorplan check) |
| Die area | at most 5.10 mm2 | 5.080 mm2 |
| Clock skew (core), every sink of `clk` | 0.6 ns | 0.479 ns at ss, 0.194 ns at ff, the 14 SRAM clock pins counted (all inside the registers' spread) |
| Port skew | 0.5 ns | 0.179 ns at ss (mode `func`) |
| Idle standard-cell power | at most 15% | 12.4% (1.916 of 15.486 mW, idle script); 12.7% in the power reports |
| Static IR drop | 3% per rail | 0.188% (3.39 mV, VDD) |
| Slew and capacitance | 1.0 ns, Liberty limits | none over at any corner |
| Clock slew | 150 ps at tt | **missed**: 249 ps, 12 of 4,346 clock pins over |
| Global route overflow | 0 | 0 |
| DRC, LVS, antennas | clean | clean |
| Scan chains | 8, every flip-flop | 8 chains, 4,346 registers shift |
| Read data of the SRAMs (falling-edge launch) | setup met | +0.530 ns at ss (estimate) |

## Status

Closed (run r19 unless said otherwise):
- Interface specification, block plan, design-review tables, reference
  model and generated bench cases.
- RTL with `SPLIT_ENGINES` = 1, changed after freeze for the two items
  below. Bench 16 of 16, coverage 99.07% of lines, mutants 28 of 30 and 19
  of 20 in CI; three surviving mutants are listed in the verification plan.
- Scan enable per clock domain: `scan_en` for `clk`, `scan_en_reg` for
  `reg_clk` (chain 7 and the two `reg_clk` gates), each timed from its 20 ns
  budget with no `set_max_delay`. The pending row of run r18 is removed;
  early sign-off passes in CI, and mode `shift` meets setup and hold.
- SRAM clock pins inside the core skew (finding M2): a clock gate per SRAM
  port, open one cycle after each access, sits beside its pin; a chain
  behind it brings the pin to the registers' mean, and the post-route trim
  keeps it inside the registers' window. Core skew 0.479 ns at ss with the
  pins; idle ratio 12.4%.
- Setup and hold in both modes at every corner, slew and capacitance,
  antennas, DRC, LVS, IR drop, port skew, die area.
- Hand-off views with their check, and power reports, built from run r19.

Open:
- Clock slew at tt: 249 ps at `u_ingest.input_data[61]`, 12 clock pins over
  150 ps (sign-off `clocks`). The ECO splits clock nets only over the 1.0 ns
  slew limit; a split of clock leaves over the clock slew limit is the next
  step.
- One unconnected buffer, `place12711` (sign-off `structure`, undriven
  input): an ECO round took it out of its net and left the cell. The ECO has
  no check for such a cell yet.
- The unit gate enables of the pixel buffer and the matcher stay the
  closest paths (+0.053 ns at ss); in trial t26, with another placement,
  they missed by up to 0.6 ns (`runs/r19_sram_gates.rst`).
- Repeatability of global routing at 8 threads was not shown for run r19
  (no second run of its inputs), and run r18's differing checksums were not
  looked into.
- Macro read data after the next rising edge has no timing arc in the kit
  (finding P4): only the model's 1 ns and the 0.6 ns skew bound it.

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
the checks with sign-off 32 (2 h 39 min in all). Each stage runs again only when its inputs change in content. Other
targets: `make bench`, `make synth`, `make floorplan`, `make place`, `make
cts`, `make route`, `make final`, `make xcheck`, `make power-sources`,
`make clock-groups` (latency by gate group), `make views`, `make
power-reports` and `make eco`. `scripts/scan_enable_paths.tcl` reports the
worst paths of each shift enable on a sign-off output folder. The approved
cell list is made by `make cells` (`scripts/approved_cells.py`).

## Hand-off

After `make signoff`, `make views FLOW_VARIANT=base_eco` and `make
power-reports FLOW_VARIANT=base_eco` build these from the ECO's database;
they are not committed. Those listed were built from run r19:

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
