..
   ------------------------------------------------------------------
   r04_clock_tree_and_route.rst : clock structure trials, first route
   ------------------------------------------------------------------

===============================================
Run r04: clock structure and first global route
===============================================

Run r04 took the placement of run r03 (RTL of commit ``88219b0``) through
clock tree synthesis and global routing, 8 threads. Before the flow run, the
clock structure was tried on copies of the placed database with the tree
builder alone (4 threads, scratch sessions, slow corner, placement
parasitics with the clock wires estimated on met3).

Clock structure
===============

The unit gates were moved to the register centroid (1,652.9, 982.0 um) in
every trial. The spread is that of the clock arrival at the 4,282 ``clk``
registers.

=============================================  =============  ==========  ============
Tree                                           Arrival (ns)   Spread ns   Tree buffers
=============================================  =============  ==========  ============
Tree builder, its own latency balancing        6.51 to 8.15   1.64        175 delay
Tree builder, no balancing across nets         3.41 to 6.61   3.20        --
As above, port buffers and balancing script    5.81 to 6.38   0.57        1,822 chain
=============================================  =============  ==========  ============

The tree builder counts each gate as a macro sink and balances the gated
levels only coarsely, with chains of ``clkbuf_16`` in front of the root
registers (up to 26 in one chain). Without balancing, a register behind a
bank gate sat 3 ns behind an SRAM clock pin on the root net. The port's
``buf_2`` driver alone took 1.37 ns into the trunk, hence the port buffers.
An early version of the balancing script read arrivals after its own chains
had gone in and overshot by 1 ns; it now reads every arrival before the
first chain of a pass, and counts 0.22 ns a stage.

Timing after the tree
=====================

After the tree and the repair of ``cts.tcl``, setup still failed by 3.4 ns.
The worst paths came from ``scan_mode`` through the reset bypass, which the
flow had freed together with ``scan_en``, and repair had strung 14
``buf_6`` down that path:

::

   Startpoint: scan_mode (input port clocked by clk)
   Endpoint: u_registers.u_core_running.stage1$_DFF_PN0_
   ...
      -3.440   slack (VIOLATED)

The flow now holds ``scan_mode`` at its functional value and frees only
``scan_en`` (run r05 onwards).

Global routing
==============

At a placement density of 0.50 the engine's residual array (x 1,790 to 2,050,
y 610 to 745 um) overflowed by 433 after the first pass. The router cleared
it only by dropping the non-default rules of three clock nets, after about
90 extra iterations (8 minutes). Repair after global routing then stopped:

::

   [ERROR GRT-0183] Net clknet_0_g_engine\[0\].u_engine.g_row\[4\].residual_clock:
   heap underflow during 3D maze routing.

The second attempt, with the non-default rules removed from all 466 clock
nets before global routing, reached detailed routing and was stopped there
in favour of run r05, which has the lower placement density and the held
test mode. Its first detailed routing iteration ended with 31,761
violations after 12 minutes.

=========================  ================  ================
Figure                     After the tree    Global route
=========================  ================  ================
Setup WNS (slow)           -3.44 ns          --
Hold WNS (fast)            +0.05 ns          --
Overflow                   --                0 (after 90 extra iterations)
Clock nets                 2,332             --
=========================  ================  ================

Not checked by this run: detailed routing to the end, antennas, GDS and
sign-off.
