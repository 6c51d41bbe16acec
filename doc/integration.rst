..
   ------------------------------------------------------------------
   integration.rst : integration notes for the chip
   ------------------------------------------------------------------

==========================================
Cluster splitter integration notes
==========================================

1. Design
=========

The cluster splitter ``cluster_splitter`` is a hard block on sky130hd, and the
trigger processor carries four instances of it, one per detector sector. The
die is 2,754.48 x 1,844.16 um (5.08 mm2) with its origin at the lower-left
corner. The core runs from (10.12, 10.88) to (2,744.36, 1,833.28) um, so it
sits 10.12 um inside the west and east edges and 10.88 um inside the south and
north edges. The block holds seven SRAM macros and its own clock trees for
``clk`` (80.16 MHz) and ``reg_clk`` (20 MHz). Ports, words, registers and
resets are specified in the interface specification, which these notes do not
repeat.

``make views`` builds the hand-off views into ``build/views/NAME``: the GDS,
the abstract (LEF), timing models (Liberty) of both modes at ss, tt and ff,
netlists with and without supplies, SPEF and the constraints of each mode.
The SRAM macros have a typical timing view only, so the timing models use it
at every corner, and every figure on an SRAM path in them is an estimate.

The figures in these notes come from run r24 after the ECO, unless a
section says otherwise. Run r24 is one ``make signoff`` of commit
``22761e6``, which ran the ECO and every check on the routed database of run
r23 (flow variant ``base``, ECO variant ``base_eco``). The figures also use
its hand-off views (``build/views/base_eco``) and its sign-off. Section 10
gives the source of each figure. Run r24 is signed off (``SIGNOFF PASS``).
Its RTL is the one before commit ``c2bf8e1``, which grew the seed queue's
read-ahead places from 16 to 32 (about 6,700 more instances and 1,107 more
scan registers at synthesis). The current RTL has no closed layout, so these
notes describe run r24's block and will change with the new layout.
It meets setup in both modes at every corner, with a worst slack of 0.020 ns
at ss in mode ``func``. It meets hold in both modes at every corner (worst
0.039 ns at ff), and also the port skew limits and the 0.6 ns core skew
target with the SRAM clock pins counted. It meets the clock slew limit
(129.84 ps at tt), the idle power target, slew, capacitance and antennas.

2. Pins
=======

Signal pins sit on the four die edges as the data flow runs: clusters enter
west, seeds north, pieces leave east, and the register port, the test pins,
the clocks and the resets sit on the south edge. On the south edge the clocks
and resets lie within 30 um of the edge centre (x = 1,377.24 um), the register
port from 40 to 700 um west of it and the test pins from 40 to 400 um east of
it. Pins on the north and south edges are met2 shapes of 0.14 x 0.485 um, and
pins on the west and east edges are met3 shapes of 0.80 x 0.30 um, each
touching the die edge. The table below gives the pins of run r24's
abstract, with the centres of the shapes in um along the edge from the die's
origin.

===========  =====  ====  ======================================================  ========================
Edge         Layer  Pins  Ports                                                   Position (um)
===========  =====  ====  ======================================================  ========================
West         met3   67    ``cl_valid``, ``cl_ready``, ``cl_last``, ``cl_data``    y 1,152.26 to 1,758.82
North        met2   66    ``sd_valid``, ``sd_ready``, ``sd_data``                 x 1,168.63 to 2,092.31
East         met3   66    ``pc_valid``, ``pc_ready``, ``pc_data``                 y 26.18 to 999.94
South        met2   83    ``rg_*``                                                x 677.35 to 1,336.07
South        met2   4     ``rst_n``, ``reg_rst_n``, ``reg_clk``, ``clk``          x 1,348.95, 1,350.79,
                                                                                  1,352.63, 1,354.47
South        met2   19    ``scan_en``, ``scan_en_reg``, ``scan_mode``,            x 1,418.87 to 1,775.83
                          ``scan_in``, ``scan_out``
===========  =====  ====  ======================================================  ========================

Every pin lies on a routing track of the kit (met2 at x = 0.23 + 0.46 n, met3
at y = 0.34 + 0.68 n). The die is 5,988 met2 pitches wide and 678 rows high,
so the pins stay on the chip routing tracks in every orientation that
section 6 allows.

3. Clocks
=========

Each clock enters at its south pin and is buffered at the port, and the tree
below it is balanced to the registers inside the block. The block therefore
presents its clock pins to the chip as sinks with the insertion delay given
below, which the chip clock tree must balance against its own registers at
the block ports. The latency of a clock pin is taken midway between its
early and late arrival with the sign-off derates (5% on cells and nets, 10%
on the SRAM macros), from sign-off's extracted parasitics of run r24 after
the ECO at the corners ss (1.60 V, 100 C), tt (1.80 V, 25 C) and
ff (1.95 V, -40 C). The registers of ``clk`` include the 14 select
registers of the SRAM ports.

======  ===========  ================  =====  ========  =====  ======
Corner  Clock        Sinks             Pins   Earliest  Mean   Latest
======  ===========  ================  =====  ========  =====  ======
ss      ``clk``      registers         5,135  5.064     5.254  5.538
ss      ``clk``      SRAM clock pins   14     5.131     5.226  5.475
ss      ``reg_clk``  registers         51     1.550     1.653  1.702
tt      ``clk``      registers         5,135  2.754     2.868  3.086
tt      ``clk``      SRAM clock pins   14     2.829     2.891  3.047
tt      ``reg_clk``  registers         51     0.870     0.910  0.936
ff      ``clk``      registers         5,135  1.795     1.877  2.040
ff      ``clk``      SRAM clock pins   14     1.851     1.900  2.014
ff      ``reg_clk``  registers         51     0.587     0.611  0.627
======  ===========  ================  =====  ========  =====  ======

All times are in ns from the clock pin. The unit clock gates are not sinks and
are left out.

Each SRAM clock pin sits behind a clock gate of its port and is balanced to
the registers' mean (block specification, section 5.1), so the pins lie
inside the registers' range at every corner. With no traffic the SRAM
clocks stop. The read data of the macros, launched on the falling edge,
keeps 0.688 ns of setup at ss, and the write port's inputs 0.100 ns of hold
at ff (run r24, estimates).

The port budgets of the block specification (section 5.2) count from the mean
arrival at the registers, not from the clock pin, and sign-off measures the
same mean. The chip clock tree must therefore reach the block clock pin
earlier than its own interface registers by the mean latency of the table, at
every corner. The table below gives the largest distance in ns of a port
register's clock arrival from that mean, as sign-off measured it. Sign-off
counts the same port registers in both modes.

=========  ===========  ==============  =====  =====  =====  =====
Mode       Clock        Port registers  ss     tt     ff     Limit
=========  ===========  ==============  =====  =====  =====  =====
``func``   ``clk``      210             0.284  0.218  0.163  0.5
``func``   ``reg_clk``  45              0.102  0.040  0.023  1.5
``shift``  ``clk``      5,135           0.284  0.218  0.163  1.5
``shift``  ``reg_clk``  51              0.103  0.041  0.024  1.5
=========  ===========  ==============  =====  =====  =====  =====

Every limit is met at every corner. The tightest is ``clk`` in mode
``func`` at ss, where ``hold_off`` of the cluster input arrives at 5.538 ns
against the mean of 5.254 ns. In mode ``shift`` sign-off counts every
register behind a scan input as a port register.

Every sink of ``clk``, the SRAM clock pins included, meets the 0.6 ns skew
target of the core domain. The project's skew script (``make
clock-skew``), which extracts each corner with its own rules, gives 0.500 ns
at ss and 0.258 ns at ff, the same as for the registers alone. The spread
lies inside the block, and its sign-off timing includes it.

Any imbalance that remains, and the spread of the port registers, moves time
from one side of each port budget to the other, and the chip timing must count
it. The mean latency on ``clk`` changes by 3.4 ns between ff and ss, so the
balance holds only when the chip branch to the block scales with the corner as
the tree inside the block does, which a branch of the same clock buffers does
best.

4. Resets
=========

Both resets are active low and asserted asynchronously, and each is released
inside the block through a two-flop synchronizer in its own domain. The rules
below hold for each instance.

- Each reset must stay low for at least 200 ns (four ``reg_clk`` cycles) with
  both clocks running.
- No order is required between ``rst_n`` and ``reg_rst_n``. Either may be
  asserted alone, during traffic or during a register access, and the outcome
  is given in the interface specification (section 5).
- The release needs no timing relation to either clock.
- The first word may be offered in the first ``clk`` cycle after ``rst_n``
  rises, and the first register request in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises. They are accepted once the synchronizers release the
  logic.
- In test mode (``scan_mode`` at 1) the synchronizers are bypassed, so both
  resets must be held high while the chains shift and capture.

The constraints of both modes bound the path from each reset pin to its
registers to one core period (12.475 ns), counted from the pin, with no hold
check. The chip reset tree before the pin has no constraint from the block
beyond a clean edge.

5. Power
========

The block is supplied through horizontal met5 straps, which are its ``VDD``
and ``VSS`` pins. They are 1.6 um wide and run across the core from x = 10.12
to 2,744.36 um. Each net has a strap every 27.2 um, and the two nets alternate
13.6 um apart. Below them, met4 straps run north-south down to the met1 rails,
and the met5 straps join the SRAM macros' met4 supply rings. The table gives
the grid of run r16 after the ECO; runs r19 and r24 use the same grid
script and outline.

======  ======  =============================  ======================================
Net     Straps  Strap centres (y, um)          Feed points assumed at sign-off
======  ======  =============================  ======================================
VDD     67      38.08 + 27.2 n, to 1,833.28    x 11.12 and 2,743.36 on every strap
VSS     67      24.48 + 27.2 n, to 1,819.68    x 11.12 and 2,743.36 on every strap
======  ======  =============================  ======================================

The chip must join every strap at both ends, west and east, because sign-off
fed the grid there (134 points on each net, generated by
``make power-sources``). Joining fewer straps, or one end only, raises the
drop above the figure below and must be analysed at chip level.

Static IR drop inside the block was 0.200% (3.60 mV) on ``VDD`` and 0.201%
(3.62 mV) on ``VSS`` in run r24 after the ECO, both worst near the clock
root (1,690.04, 943.84 um and 1,689.12, 941.12 um). Sign-off computed it at
1.80 V from its own power analysis of the bench workload at tt (58.9 mW),
in which each SRAM macro counts its typical Liberty power plus the
specification's 5 mW, so the drop is an estimate. The limit is
3% per rail for the block and the chip's grid together, because their drops
add, so the chip grid up to the feed points may take at most 2.81% on each
rail at each instance.

The power reports of run r24 after the ECO (``make power-reports``, tt,
1.80 V, 25 C, parasitics extracted with the kit's max rules) give the figures
below in mW. The SRAM figures are estimates, because the macros have a
typical model only.

=====================================  =========  ======
Group                                  Full load  Idle
=====================================  =========  ======
Clock tree                             10.644     2.126
Registers                              2.642      0.035
Combinational logic                    5.220      0.000
Standard cells                         18.506     2.161
SRAM macros, typical Liberty (7)       4.895      0.116
SRAM macros, 5 mW each (7)             35.000     35.000
Block, macros at Liberty plus 5 mW     58.401     37.277
=====================================  =========  ======

Full load is the bench's sustained workload and idle is its run with both
clocks running and no traffic. Idle standard-cell power is 11.7% of full load
(2.161 of 18.506 mW), so the 15% limit is met. Nearly all of it (2.126 mW)
is the clock tree ahead of the closed gates: the port buffer, the root
stages, the trunks and the hubs in front of the SRAM port gates. The SRAM
clocks stop with no traffic, so the macros' Liberty power falls to their
leakage. The project's idle script (``make idle-power``), which reads the
flow's own extraction, gives 11.7% (2.124 of 18.178 mW) for the same run.

6. Placement
============

The rules below apply to each of the four instances.

- **Orientation.** R0, MX, MY and R180 are allowed. They keep the met5 straps
  horizontal and every pin on a layer that crosses its edge. A rotation by 90
  degrees is not allowed. MX moves the clocks, register port and test pins to
  the north edge, and MY puts the cluster input east and the piece output
  west. Timing is the same in every allowed orientation.
- **Grid.** The origin is placed at x on a multiple of 0.46 um and y on a
  multiple of 2.72 um, which keeps the pins on the chip routing tracks and
  the block edges on row boundaries.
- **Keep-out.** No chip wiring crosses the block on met1 to met4, which carry
  the block's signals and which its SRAM macros obstruct. The abstract
  obstructs li1 to met4 over the die outside the pin shapes. On met5 the chip
  adds only its supply connections to the block straps. No chip cell is
  placed inside the die.
- **Halo.** A placement halo of 10 um around each instance keeps chip cells
  off the pin edges. This is the halo that the block keeps around its own
  SRAM macros, and it has not been checked at chip level.

7. Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. The flow stitches the chains by location
after global placement, so their lengths and order change with every run.
The stitch writes the order of each run to
``scan_chains.txt`` in its reports folder. The table gives the chains of run
r24 (those of run r23's flow), which the ECO's database carries unchanged.

=====  ===========  =========  ===============================================
Chain  Clock        Registers  Note
=====  ===========  =========  ===============================================
0-6    ``clk``      733, 734   733 on chains 0, 2 and 4, 734 on the others
7      ``reg_clk``  51         register port and its reset synchronizer
=====  ===========  =========  ===============================================

The chains total 5,186 registers, and the scan shift simulation of run r24
after the ECO (``make scan-sim``) shifted every chain without error, with
both enables driven together. No chain
mixes the two clocks, so no lockup element is needed, and the chip may join
the chains of the four instances chain by chain without mixing clocks either.
The protocol is listed below.

- ``scan_mode`` is static, at 1 for the whole test and 0 in functional
  operation. It opens every clock gate and bypasses the reset synchronizers.
- ``scan_en`` is the shift enable of the ``clk`` domain (chains 0 to 6) and
  ``scan_en_reg`` that of the ``reg_clk`` domain (chain 7). Each is 1 to
  shift and 0 to capture, and the tester switches the two together. In mode
  ``shift`` only ``scan_mode`` is held by the constraints. Each enable has a
  20 ns input budget from the mean clock arrival of its own domain's
  registers and no bound of its own, so no enable path crosses between the
  two clocks. In run r24 the worst setup slack from ``scan_en`` was 23.8 ns
  and from ``scan_en_reg`` 27.5 ns at ss, and the worst hold slack 0.305 and
  0.234 ns at ff.
- Both clocks run at 20 MHz (50 ns) for shift and capture. Scan inputs and
  outputs have 20 ns budgets in and out. Capture at the functional rate is not
  timed.
- In functional mode ``scan_en``, ``scan_en_reg`` and ``scan_mode`` are held
  at 0, and the scan pins keep the 5.0 ns budgets of the block
  specification, with chain 7 and ``scan_en_reg`` on ``reg_clk``.

8. Registers
============

The register map is complete in the interface specification (section 4): 15
registers from ``0x000`` to ``0x040`` on the 16-bit byte address of the
register port, frozen with the RTL. ``ID`` reads ``0x43535011`` (``CSP`` in
ASCII, version 1, one split engine). Every instance has its own register
port, so the chip decodes which instance gets ``rg_req``.

9. Approved cells
=================

The experiment's approved cell list is derived from the installed kit at
build time by ``scripts/approved_cells.py``. The script reads every cell's
transistor netlist, merges parallel fingers and finds the longest series
stack between a rail and an output, and checks that stack against the kit's
extracted netlists. It reads the cell functions from the Liberty and the pin
use from the LEF. It then removes the cells counted below for the installed
kit, each for one reason.

=================================================  =====
Reason                                             Cells
=================================================  =====
Four or more series transistors                    66
Latch, other than an integrated clock gate         18
Drive 16, other than ``clkbuf_16``                 9
Full adder                                         6
Three-input XOR or XNOR                            6
Half adder                                         3
Flip-flop without an approved scan twin            2
No transistor netlist in the kit                   1
=================================================  =====

The list keeps 336 cells and removes 111. The script writes
``approved_cells.txt``, ``removed_cells.tsv`` (each cell with its reasons),
``cell_classes.tsv`` and the dont-use line (``dont_use.mk``), which adds the
platform's own dont-use cells and holds 141 cells. Synthesis, every OpenROAD
step and the ECO use that line. It is run as follows, with the kit's files as
defaults, and ``make test-cells`` runs its tests.

::

    make cells                                   # into build/cells
    python3 scripts/approved_cells.py --out DIR  # --netlist, --extracted, --lef,
                                                 # --liberty, --platform-config

The off-list count (``make offlist FLOW_VARIANT=NAME``, script
``scripts/count_offlist.py``) reads the netlist or database of every stage,
from synthesis to the final database, and prints one line per stage with the
number of instances whose cell is not on the list, followed by each such
cell. It fails on any count above zero, and the SRAM macros are outside the
list. For run r24 after the ECO it printed ``offlist 1_2_yosys 0``, a zero
for each of the six databases of the flow after it (``1_synth`` to
``6_final``) and a zero for the ECO's final database.

10. Sources of the figures
==========================

Every figure above is from the run that its section names. The commands
below make each one again for another run, where NAME is its flow variant
(``base_eco`` for run r24 after the ECO).

=================================  ==========================================================================
Figures                            Made by
=================================  ==========================================================================
Outline, pins, straps (1, 2, 5)    ``make views FLOW_VARIANT=NAME``, abstract ``cluster_splitter.lef``
Slack, slew, capacitance (1)       ``signoff run`` on the run, checks ``slack`` and ``electrical``
Antennas (1)                       ``signoff run`` on the run, check ``antenna``
Feed points (5)                    ``make power-sources FLOW_VARIANT=NAME``, into ``signoff/power_sources.toml``
IR drop, sign-off power (5)        ``signoff run`` on the run, checks ``ir`` and ``power``
Clock latency (3)                  ``scripts/clock_latency.tcl``, as below
Port register spread (3)           ``signoff run`` on the run, check ``clocks``
Power (5)                          ``make power-reports FLOW_VARIANT=NAME``
Idle ratio (5)                     ``make idle-power FLOW_VARIANT=NAME``
Core skew (3)                      ``make clock-skew FLOW_VARIANT=NAME``
Scan chains (7)                    ``scan_chains.txt`` of the routed run, ``make scan-sim FLOW_VARIANT=NAME``
Approved cells, off-list (9)       ``make cells``, ``make offlist FLOW_VARIANT=NAME``
=================================  ==========================================================================

The latency script reads the three SPEF files, named after their corners,
that sign-off extracts into the ``parasitics`` folder of its output (OUT)::

    LATENCY_DB=build/flow/results/sky130hd/cluster_splitter/NAME/6_final.odb \
    LATENCY_SPEF_DIR=OUT/parasitics \
        openroad -exit -no_init scripts/clock_latency.tcl

For run r24 after the ECO, ``make signoff`` ran sign-off with its default
output, ``build/signoff/cluster_splitter``, which is OUT above for the clock
latencies and the shift enable paths (``scripts/scan_enable_paths.tcl``).
The power reports are in ``build/power_reports/base_eco``. The SRAM read
data and port-0 hold figures of section 3 come from an OpenSTA session of
the same form as ``scripts/scan_enable_paths.tcl`` with ``func.sdc``, which
is not committed. The idle ratio was measured
on the ``6_final.odb`` and ``6_final.spef`` of ``base_eco``, the core skew on
its ``6_final.odb`` extracted at each corner, the scan shift simulation on
its ``6_final.odb``, and the off-list count on every stage of ``base`` and
``base_eco``.
