..
   ------------------------------------------------------------------
   r03_place_one_engine.rst : placement with one engine
   ------------------------------------------------------------------

=========================================
Run r03: placement with one engine
=========================================

Run r03 placed the RTL of commit ``88219b0`` (``SPLIT_ENGINES`` = 1) with the
flow of commit ``a39f42a`` through detailed placement at 12.475 ns, both
corners, 8 threads. The whole ``make place`` took 19 minutes.

Synthesis gave 44,819 standard cells (38,757 logic, 1,652 buffers, 4,332
flip-flops, 76 clock gates, 2 ties) and 280,459 um2, plus the seven macros.
After placement there were 49,284 cells (6,058 buffers) and 43,008 taps, at
43.7% utilization. The off-list count was 0 after synthesis, floorplan and
placement, and all 4,332 flip-flops were scan flip-flops on the eight chains.

The report after detailed placement gave, with ideal clocks and placement
parasitics:

::

   wns max 0.00
   tns max 0.00
   worst slack max 1.18
   worst slack min 0.08

The three worst setup endpoints were the register block's unit clock gate
enable from ``pc_ready`` (+1.18 ns), the pixel buffer's read register from
``u_bank0`` (+1.48 ns) and the engine's owner map from its seed column
(+1.59 ns). Global routing of this placement used 17.6% of the resources
with no overflow, the middle channel included:

::

   Total          2126519        374538           17.61%             0 /  0 /  0

``signoff run --early`` on ``3_place.odb`` passed lock, constrained,
exceptions, sdc and placement (taps), and the floorplan check passed every
item (outline 1.499:1, channels, halos, pin sides, macro orientation and
top-edge offsets, grid, chains).

Left open by this run: the outline was sized for the two-engine netlist, so
utilization is 43.7% against the 45% starting target, and at 45% the outline
would be about 2,770 x 1,846 um. The placer put the engine in one band east of
the buffer. A trial clock tree on the two-engine RTL strung long chains of
``clkbuf_16`` to balance the macro and ungated branches and lost 3.7 ns of
setup, so the clock structure still needs work. Static IR was not judged with
real supply sources.
