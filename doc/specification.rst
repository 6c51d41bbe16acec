..
   ------------------------------------------------------------------
   specification.rst : block specification and physical plan
   ------------------------------------------------------------------

======================================
Cluster splitter block specification
======================================

1. Design
=========

The cluster splitter ``cluster_splitter`` is one flat hard block of the
tracker trigger processor, which carries four of them, one per detector
sector. It takes merged pixel clusters from the inner-layer cluster finder and
track seeds from the outer-layer seeding block, joins them by module and
position, splits every cluster that two or more seeds cross, and sends the
pieces to the track fitter. The block is built on sky130 with the high-density
library (sky130hd), restricted to the experiment's approved cell list, and
holds seven SRAM macros. The core clock ``clk`` runs at 80.16 MHz (12.475 ns)
at the slow corner (ss, 1.60 V, 100 C). Everything seen at the ports and
registers is given in the interface specification, which is the reference for
verification.

The RTL is frozen at commit ``3a26c02``. A later RTL change needs a reason
from a report, a review or a failing test, given in the commit and in the
run record.

The block is implemented flat. Hardening the engine separately would add
abstract views, timing models for each corner and a shared IR budget for
little gain at this size, and the pixel buffer feeds the engine on met1 to
met4.

2. Units
========

The block is divided into the units below. Each is one module, and every
SRAM, clock gate and synchronizer sits behind a wrapper.

=====================  ==========================================================================
Unit                   Function
=====================  ==========================================================================
``cluster_ingest``     Unpacks pixel words into a 64-pixel staging register and writes the window
                       to the pixel buffer (four rows per cycle, two cycles) and the header to the
                       header store
``pixel_buffer``       Four 512x32 macros, one per row pair. One word is one row of eight 4-bit
                       charges, and 256 windows form a circular buffer
``header_store``       One 256x32 macro with the module, origin and flags of each buffered window
``seed_queue``         Two 512x32 macros (low and high half of a seed), a 512-entry circular FIFO
                       with 32 read-ahead places and a look-ahead register at its head
``seed_matcher``       16-entry candidate window in flip-flops, module and position compare,
                       ranking of the matches by momentum, dispatch to a free engine, marker
                       pairing
``split_engine``       Window load, footprint prediction, residual update, leftover
                       reassignment and piece sums; ``SPLIT_ENGINES`` copies
``piece_output``       Drains the engines in dispatch order and inserts event-end words
``register_block``     Register port, handshake crossing, register file and counters
=====================  ==========================================================================

The number of engines is the parameter ``SPLIT_ENGINES`` (1 to 3). Throughput
is one cluster with up to four seeds every ``32 / SPLIT_ENGINES`` cycles, so an
engine may be busy for at most 32 cycles a cluster. The first synthesis gave
63,531 cells with two engines and 41,029 with one, against the planned
38,000, so ``SPLIT_ENGINES`` is set to 1 (run record r01). One engine takes a
cluster with four seeds in 26 cycles, which meets the 32-cycle limit. The
cluster input takes one word per cycle, so the rate holds for clusters of at
most 31 pixel words, as the interface specification states.

3. Pipeline and latency
=======================

Latency is counted from the cycle in which the last word of a cluster is
accepted, for an idle block whose seed queue already holds the seeds and a
later module or marker, with up to 16 seeds of the window's module, up to 16
seeds of earlier modules ahead of them and the output ready. The plan below
allots the 44-cycle limit.

==============================================  ======  =============
Step                                            Cycles  Running total
==============================================  ======  =============
Staging and two buffer writes                   3       3
Match, select, dispatch                         3       6
Window load (two reads, data after the fall)    3       9
Predictor fill                                  2       11
Residual updates, four seeds of four rows       16      27
Leftover reassignment, two rows per cycle       4       31
Piece sums, three pipeline stages               3       34
Output FIFO, output register and cluster word   3       37
==============================================  ======  =============

This leaves 7 cycles of the 44. An engine takes a new cluster every 26 cycles
when every cluster has four seeds, and sooner with fewer seeds, because the
sums and output of one cluster overlap the load of the next. The matcher
loads one seed per cycle into the candidate window, so the match and dispatch
step takes up to 8 cycles for a small cluster with four seeds, which the
margin absorbs.

The matcher works on the next window while the engine is busy. A ranked
window waits in the dispatch register until an engine is free and is
dispatched in that cycle, and the matcher then starts on the window after it.
Matching therefore adds to the engine interval only when it takes longer than
the engine, which for four seeds it does not.

The seed queue reads up to 32 seeds ahead of the matcher into registers while
the matcher waits for a header. With 16 seeds of earlier modules, 16 of the
window's module and the seed after them, 33 in all, every seed that the
window depends on is out of the macros when its header arrives. Two things
keep the match step short:

- A seed of a module below the window's leaves together with every seed of a
  lower module read ahead behind it, and the next seed reaches the matcher
  one cycle later. The places compare their modules with the window's one
  cycle ahead, so this starts with the second seed dropped. Up to 16 seeds
  of earlier modules therefore add at most three cycles. The queue's unit
  clock stops between windows, and its registered flags then still describe
  the last header under which the matcher took seeds, so a drop acts on them
  only when the matcher took seeds in the cycle just before, which is
  always under the same header. That flag is a register on the queue's unit
  clock, whose gate stays open for the cycle after the matcher took seeds.
- Each read-ahead place compares its seed's module with the window's and its
  crossing with the window. Once the places hold a seed of a later module (or
  the seed marker) and no seed of the window's module inside the window, the
  window ranks after the seeds that match it have been loaded. The places
  compare against a copy of the window's module and corners that the queue
  takes one cycle after the header, so that the header's wires reach only
  the drop compare. The queue registers this summary and the matcher
  registers the flag, which costs two cycles, and reads it from the second
  collect cycle on, when the summary belongs to the same header. The other
  seeds of the module stay queued for the module's later
  windows, which load them when they start. The flag is not taken when the
  module's seeds would overflow the candidate window, so that evictions
  happen as before.

The matcher's own module compares (the head seed's module and the held
entries' module against the window's, and the marker test of the header) are
registers, made a cycle ahead against the module that the window has in the
next cycle. The header macro drives its read data only after the falling
edge, so that module is taken from a register. When the matcher fetches the
header written last, as in an idle block, the ingest's copy of that header's
module serves, and the window starts in the cycle after the read. A header
with later headers written behind it waits one cycle more (``HEAD_LOAD``)
for the header register, which raises the workload's cluster interval from
15.2 to 15.3 cycles. The head seed's compare is made both for the seed that
moves up next and for the seed at the head, and the pop only selects between
them. The pop, and with it the load of the queue's head register and the
matcher's entry gates, then starts from registers beside the matcher rather
than from the header register's wires and a 12-bit compare. Every read of a
macro goes straight into a register (the header register, the pixel rows and
the read-ahead places), with no logic in the half cycle after the fall.

Seeds of the module's other windows therefore cost nothing when they follow
the window's own seeds, as they do in window order, and seeds of the module
that arrive ahead of the window's own cost one cycle each.

The residual update (read, subtract, saturate, compare, write back) closes in
one cycle, because the next seed may update the same row in the next cycle.
Predictions are computed one row ahead, so the loop holds only a row select, a
4-bit subtraction with saturation, a 4-bit compare and the write enables.

4. Memories
===========

The seven macros are the kit's dual-port memories, with port 0 used for
writes and port 1 for reads. Read data appears after the falling clock edge
and is registered on the next rising edge before any logic. A window slot is
never read and written in the same cycle, because a window becomes readable
only after its last write.

=======================  ========================================  =============  ===========
Instance                 Macro                                     Port 0         Port 1
=======================  ========================================  =============  ===========
Pixel buffer banks 0-3   ``sky130_sram_2kbyte_1rw1r_32x512_8``     ingest write   engine load
Header store             ``sky130_sram_1kbyte_1rw1r_32x256_8``     ingest write   matcher
Seed queue low and high  ``sky130_sram_2kbyte_1rw1r_32x512_8``     seed write     matcher
=======================  ========================================  =============  ===========

Each port's clock passes a clock gate inside the memory wrapper. The gate
is open in each cycle in which the port is selected (``write_enable`` for
port 0, ``read_enable`` for port 1) and in the one cycle after, which a
register in the wrapper keeps (the select of the last edge that the gate
passed). The select also stays on the macro's ``csb`` pin, so the extra
edge is an unselected one. It is needed because the macro latches its
select on each rising edge and keeps the selected row's wordline and sense
enable on while its clock is low, with precharge off: an access ends only
at the next rising edge. A port stopped right after an access would keep
its row open, and a write on the other port into that row would meet the
open port's bitlines. After the extra edge the port's clock stops until its
next access.

In the macro's simulation model, the read data goes unknown after every
rising edge (after 1 ns), and its Liberty view gives only falling-edge arcs
from the clock to the read data, so nothing times how long the read data
holds after the next rising edge. Every read-data register (the pixel
rows, the header register and the three look-ahead places of the seed
queue) therefore loads in the cycle after its read and at no other time,
at the edge that ends the read, and the bench asserts it. The SRAM clock
pins count in the core skew, so a read pin is at most 0.6 ns ahead of its
read-data registers at the same edge.

The macros have typical Liberty only, so they are timed with a 10% derate.
Their 0.04 ns slew limit on address and mask pins is met by no cell of the
kit, so those pins are held to the constraints' own maximum transition and
listed as a timing case with that reason.

5. Clocks, resets and modes
===========================

``clk`` and ``reg_clk`` are asynchronous. The only crossings are the register
handshake and the resets. The registered request level crosses into ``clk``
through a two-flop synchronizer, the acknowledge level crosses back the same
way, and address, direction, write data and read data are qualified by those
levels. Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. Each is also synchronized on both edges into
the other domain, where it clears the handshake registers synchronously.

=========  ===========  ===================================================
Mode       Clocks       Settings
=========  ===========  ===================================================
``func``   12.475 ns,   ``scan_en`` = 0, ``scan_en_reg`` = 0,
           50 ns        ``scan_mode`` = 0
``shift``  50 ns,       ``scan_mode`` = 1, ``scan_en`` and ``scan_en_reg``
           50 ns        free, so that the shift and the capture cycle are
                        both timed
=========  ===========  ===================================================

Every flip-flop is a scan flip-flop. Eight chains are stitched by location
after global placement, with the ``reg_clk`` registers alone on chain 7,
because the approved list has no lockup latch. No chain ends on a
synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers and
opens every clock gate. Each domain has its own shift enable, ``scan_en`` for
chains 0 to 6 and the ``clk`` clock gates and ``scan_en_reg`` for chain 7 and
the ``reg_clk`` clock gates, so that no enable path crosses between the two
asynchronous clocks.

Clock gates use ``sky130_fd_sc_hd__sdlclkp`` behind one wrapper. Each unit has
a unit gate near the clock root, and the wide register groups have bank gates
below it. With no traffic only the gates' enable logic, the handshake
registers and the register port toggle, which is what the idle power target of
15% needs.

5.1 Clock tree
--------------

Every register and every SRAM clock pin of ``clk`` passes the same cells
between the port and its subtree. The tree is built in six steps.

1. Every gate is sized to ``sdlclkp_4``. Where a sink has fewer gates above
   it than the deepest (two on ``clk``, one on ``reg_clk``), a ``clkbuf_4``
   stands in for each missing gate, because its delay at ss is within
   0.05 ns of the gate's at the same load. The port gates and the fourteen
   SRAM port gates take the lower level, beside the bank gates, behind the
   one stand-in of the upper level, which also carries the root registers.
2. The upper level (the eight unit gates and one stand-in) sits in one
   column at the root point, the centroid of all registers. Each cell of
   the lower level (bank, port and SRAM port gates, stand-ins) sits at the
   centroid of its own sinks, so each SRAM port gate sits beside its macro
   pin. Each SRAM port gate drives its pin, and the wrapper's register of
   the last select, through a ``clkbuf_8`` beside the pin, whose load gave
   a ``clkbuf_4`` 0.7 ns of slew.
3. Each cell of the lower level is driven by a ``clkbuf_16`` trunk of its
   own at the root point, one wire on met3 and met4 to its region, and each
   cell of the upper level drives its trunks through one ``clkbuf_16``
   (100 trunks in run r07). The SRAM port gates share trunks: those whose
   pins lie within 1,400 um (width plus height, halved along the longer
   side until they do, with each gate first moved beside its pin) get one
   trunk to a hub ``clkbuf_16`` at their centroid, which drives their
   gates. These
   cells are fixed, so that the tree builder neither moves the unit gates
   nor buffers the trunks again.
4. The tree builder buffers the net from the port to the root point and
   each net below the lower level on its own, from ``clkbuf_8`` and
   ``clkbuf_16``, with a buffer at least every 300 um and no balancing of
   one net against another. A ``clkbuf_16`` is placed at each clock port.
5. A balancing script trims what remains. It walks each tree from the
   port, and every branch whose latest register is early gets a chain of
   delay cells (``clkdlybuf4s50_2``) and small clock buffers (``clkbuf_2``)
   behind its gate, so that the chain stops with the gate. A chain that
   drives more than one pin ends on a ``clkbuf_8`` to hold the clock slew.
   The SRAM branches (below each pin's ``clkbuf_8``) do not set the
   registers' target. Once the registers are balanced, each SRAM clock pin
   gets a chain between its port gate and its ``clkbuf_8``, counted short
   of the registers' mean late arrival, in up to three passes, so that it
   lies inside their spread and its chain stops with the gate. The mean,
   not the latest, because the read data leaves the macro on the falling
   edge and loses what the pin gains in lateness, while an earlier pin
   costs the hold margin of the write port's inputs.
   Before the chains, a leaf whose clock slew exceeds 0.20 ns at ss is split
   into groups of at most five registers behind a ``clkbuf_8`` each.
6. After routing, each ECO round trims the tree against its extracted wires
   at ss (``flow/clock_trim.tcl``). It takes a 0.5 ns window of register
   arrival and plans the fewest changes that bring every register of
   ``clk`` into it: a balancing or trim stage comes out where all registers
   behind it are late, and ``clkbuf_2`` stages go in ahead of a subtree
   whose registers are all early, behind a gate or in front of a single
   ungated register (the reset synchronizers and the handshake registers).
   The gates near the root keep their clock while the registers move, and
   the port budgets count from the registers' mean arrival, so a plan may
   raise that mean by 0.20 ns at most. The window's top is searched from the
   latest register down to the window that just holds the earliest, and
   where no plan fits 0.5 ns the window widens in 0.05 ns steps, by 1 ns at
   most, so that a tree that cannot be brought inside the target is brought
   as close as these limits allow. The SRAM clock pins
   follow: a pin that lies outside the window, counting any stage that the
   plan takes out above its gate, is moved to the registers' mean after the
   plan, within half a ``clkbuf_2`` stage (about 0.13 ns at ss), by
   balancing stages taken out behind its gate and stages put in front of
   its ``clkbuf_8``, never in front of the gate. A pin inside the window is
   left alone, so that the rounds can end. A clock net still over
   the slew limit gets ``clkbuf_16`` cells along the way that its route
   takes round the macros (``flow/eco_split.tcl``), and the next round's
   trim balances them.

With no traffic every unit gate and every SRAM port gate is closed, so only
the port buffer, the net to the root point and its stages, the root
stand-in and its trunks, the hubs in front of the SRAM port gates, the
clock pins of the closed gates and the root registers toggle. The
SRAM clock pins count in the core skew like any other sink of ``clk``.
Before the SRAM port gates, the macros were clocked by the root clock, so
their branches could not be gated: in run r08 each carried a delay chain up
to the registers' latency (91 cells in all) and the idle ratio was 17.8%,
and runs r10 to r18 left the chains out, with the SRAM pins 0.90 to 1.77 ns
ahead of the registers' mean at ss (2.034 ns of core skew at ss with them in
run r18, 0.475 without). Behind their gates the chains stop with no
traffic.

The insertion-delay target follows from the stage delays at ss and the
floorplan's distances, as in the table below. The clock pins sit at the
south edge centre, about 0.95 mm from the root point, and the farthest
region (the west end of the ingest staging registers) is about 1.5 mm from
it. The largest subtree, 532 registers behind the piece-sum copy gate,
needs four buffer levels.

=====================================================  ========  ========
Stage                                                  Delay ns  Total ns
=====================================================  ========  ========
Port buffer and the wire to the root point             0.65      0.65
Net at the root point, two levels                      0.65      1.30
Upper level (unit gate or stand-in)                    0.45      1.75
Trunk driver and trunk, up to 1.5 mm                   0.90      2.65
Lower level (bank or port gate, stand-in)              0.50      3.15
Subtree, two to four levels                            1.70      4.85
=====================================================  ========  ========

The target is therefore 5.0 ns at ss with placement parasitics, and every
register branch is balanced up to the latest register within 0.5 ns, and
every SRAM pin to the registers' mean. Extraction
adds to it, so sign-off's figure is the one reported in the run records.

The registers of each input handshake (``cl_ready``, ``sd_ready``, the
input valid and the input data) and the register block's event register
sit behind port gates of their own. A unit gate's clock arrives about
3.5 ns before its registers' clock, so its enable has that much less time
than a register path, and an enable taken straight from an input port
missed its budget (run r05: ``sd_valid`` at -1.0 ns, ``pc_ready`` at
-0.8 ns). No unit gate's enable depends on a port. The output unit's gate
opens for an order push from registers alone, a dispatch in flight or a
paired marker, since the event compare behind the push is too long a path
for a gate enable. The output's spare register and the register block's
event register also sit behind gates below the root, whose enables no
longer take ``pc_ready``: the spare opens on every take while a word is
offered, and the event register whenever a word is offered, and the
registers themselves load only what the handshake gives. The matcher's unit
gate and the seed queue's take the queue's fill from a register.

5.2 Port budgets
----------------

Each port delay counts from the mean clock arrival at the registers, so that
the budgets follow the tree. Every input is driven by ``buf_2`` and every
output drives 20 fF. The budgets are listed in the table below.

===============================================================  ===========  =========  ======  ======  =====
Ports                                                            Clock        Mode       Input   Output  Edge
===============================================================  ===========  =========  ======  ======  =====
``cl_valid``, ``cl_last``, ``cl_data``, ``cl_ready``             ``clk``      both       5.0 ns  5.0 ns  west
``sd_valid``, ``sd_data``, ``sd_ready``                          ``clk``      both       6.2 ns  6.2 ns  north
``pc_valid``, ``pc_data``, ``pc_ready``                          ``clk``      both       5.6 ns  5.6 ns  east
``rg_*``                                                         ``reg_clk``  both       20 ns   20 ns   south
``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``      ``shift``  20 ns   20 ns   south
``scan_en_reg``, ``scan_in[7]``, ``scan_out[7]``                 ``reg_clk``  ``shift``  20 ns   20 ns   south
``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``      ``func``   5.0 ns  5.0 ns  south
``scan_en_reg``, ``scan_in[7]``, ``scan_out[7]``                 ``reg_clk``  ``func``   5.0 ns  5.0 ns  south
``rst_n``, ``reg_rst_n``                                         own clock    both       bound   --      south
===============================================================  ===========  =========  ======  ======  =====

The resets are asynchronous. Their assertion is bounded to one core period
from the port, and the clock crossings of the handshake to one core period
between registers, each without a hold check.

Each shift enable is timed against the clock of its own domain, and no path
from it crosses into the other, so it needs no bound of its own.

The flow times the functional mode with both shift enables free, so that
hold repair covers the shift paths. It bounds the paths from each enable to
7.475 ns inside the block, after its 5.0 ns functional input delay, so that
repair builds the enable's distribution as a tree, and leaves the setup of
the shift paths to mode ``shift``. The flow reads this setting from a
constraint file of its own (``flow_scan.sdc``) after ``func.sdc``.
``scan_mode`` is held at 0 in the flow.

6. Physical plan
================

The outline is a 3:2 rectangle, wide east-west, sized for 45% starting
utilization, counted as standard-cell area with taps plus macro area over
core area. The netlist with 32 read-ahead places misses this target
(section 6.1).

6.1 Outline
-----------

The six 512x32 macros take 6 x 683.1 x 416.5 um = 1.707 mm2 and the 256x32
macro 479.8 x 397.5 um = 0.191 mm2, so the macros take 1.898 mm2. The frozen
one-engine netlist takes about 0.293 mm2 of standard cells after the scan
swap and 0.052 mm2 of taps, so the core needs (1.898 + 0.293 + 0.052) /
0.45 = 4.98 mm2. At 3:2 on the site and row grid this is 5,944 sites by 670
rows, 2,734.24 x 1,822.40 um, and with 10 um margins the die is 2,754.48 x
1,844.16 um (5.08 mm2, within the 5.10 mm2 goal). The 32 read-ahead places
of the seed queue raise the cells after the scan swap to 0.394 mm2, with
0.049 mm2 of taps, so the starting utilization on this outline is 47.0%
(run r30), a miss against 45% within one point. At 45% the core would need
about 5.20 mm2, more than the 5.10 mm2 die goal allows even without
margins, so the outline stays and the miss is listed: the floorplan check
holds the starting utilization to 45% within one point and reports this
miss from sign-off's pending list. The tree, repair and buffering add to
the utilization afterwards. The engine's residual array is kept routable by the
placement density of 0.35, not by core area.

6.2 Placement of regions
------------------------

The floorplan follows the data flow from west to east, as in the table.

==================  ==================================================  ============================================================
Region              Place                                               Reason
==================  ==================================================  ============================================================
Cluster ingest      West strip, above the pixel buffer                  ``cl_`` pins on the west edge, next to the buffer's write ports
Pixel buffer banks  2 x 2 array, lower west, lower row R0, upper row    Both rows' read data face a 90 um middle channel that opens
                    MX                                                  east towards the engine, and write ports face outward
Header store        North-west, below a 100 um strip, MX                 Read data faces the matcher
Seed queue          North, below a 100 um strip, MX                     Write port faces the seed logic, read data the matcher
Seed matcher        Centre north                                        Shortest seed broadcast to the 16 comparators
Split engine        East of the pixel buffer, at the middle channel     The banks' read bus leaves the middle channel towards it
Piece output        East edge, centre                                   ``pc_`` pins on the east edge
Register block      South, centre                                       ``rg_`` and ``scan_`` pins on the south edge
==================  ==================================================  ============================================================

The floorplan script places the macros as listed below, in die coordinates
(um).

=========================  ===========  ====================  ====================
Macro                      Orientation  x                     y
=========================  ===========  ====================  ====================
Pixel buffer banks 0, 1    R0           160.54, 903.90        74.16 to 490.70
Pixel buffer banks 2, 3    MX           160.54, 903.90        584.76 to 1,001.30
Header store               MX           160.54                1,335.20 to 1,732.70
Seed queue low, high       MX           1,060.30, 1,803.66    1,316.16 to 1,732.70
=========================  ===========  ====================  ====================

Channels between macros are 60.3 um wide, and the middle channel of the
pixel buffer 94.1 um, each with a soft placement blockage. Every macro keeps a
10 um halo, which is also a hard placement blockage, because global
placement does not read instance halos. Each macro's top edge
lies 0.8 um above a multiple of 6.9 um, which routed on this kit where other
offsets overflowed. Signals use met1 to met4, clock nets met3 and met4. Global routing holds
back part of met1, met2 and met4 for pin access and the SRAM buses, but
none of met3: the channel between the SRAM rows and the strip above them
run horizontally, and with 20% of met3 held back, 27 clock nets went 0.5
to 2.3 mm round them (run r14 record). The power grid is met1
followpins, met4 vertical straps and met5 horizontal straps, which cross the
macros and join their met4 supply rings. Static IR drop is at most 3% per
rail, counting 5 mW for each macro. Clock and reset pins sit at the south
edge centre, so the root of the tree is central.

7. Approved cells
=================

A script derives the approved list from the kit's transistor netlists at
build time. It removes full and half adders, three-input XOR and XNOR, every
cell with four series transistors between a rail and an output, drive-16
cells except ``clkbuf_16``, and latches except the integrated clock gates. It
also keeps ``edfxtp`` and ``edfxbp`` out of synthesis, because their only
scan twin has four series transistors, so every flip-flop has an approved
scan twin. Synthesis and every repair and clock-tree step use the resulting
dont-use list, and the platform's adder map is empty. A count after every
stage shows zero off-list instances.

8. Verification and sign-off
============================

The reference model follows the interface specification bit for bit. The
self-checking testbench compares every output word with the model and reads
back the counters. Its runs are listed in the verification plan. Sign-off is
the installed ``signoff`` command in both modes, with the project's own
scripts for the scan shift, the four-state reset simulation, the off-list
count per stage, the idle power ratio, the core clock skew and the floorplan
and scan targets.
