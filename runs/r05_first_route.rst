..
   ------------------------------------------------------------------
   r05_first_route.rst : first run through detailed routing
   ------------------------------------------------------------------

================================================
Run r05: placement at 0.35, first detailed route
================================================

Run r05 took the synthesis of run r03 (RTL of commit ``88219b0``) from the
floorplan through detailed routing with the flow of commit ``9fa5bb5``:
placement density 0.35, ``scan_mode`` held at 0 in the flow, port buffers and
``clkbuf_8`` balancing chains, no non-default rule on clock nets at global
routing. It ran on 4 threads beside other work.

Placement and clock tree
========================

The unit gates went to the register centroid at (1,613.2, 949.5 um). The
balancing script added 1,285, 220 and 269 buffers in three passes. After the
repair in ``cts.tcl``, 4 endpoints still failed setup, all of them unit gate
enables.

Global routing
==============

Global routing finished without overflow (19.9% of the resources), and the
repair that follows it left two endpoints:

::

   final |  2 |  49 |  22 |  0 |  9 | +0.0% | -1.181 | -637.5 | -2.4 | 2 | u_registers.u_unit_gate.u_cell/GATE

Both come from input ports into a unit gate at the clock root. A gate there
opens about 3.5 ns of subtree latency before its registers, and the port
budget counts from the registers' mean arrival, so the enable has 3.5 ns less
than a register path:

::

   Startpoint: sd_valid (input port clocked by clk)
   Endpoint: u_seed_queue.u_unit_gate.u_cell (rising clock gating-check end-point clocked by clk)
      6.593    6.593   clock network delay (propagated)
      6.200   12.793 ^ input external delay
     15.810   data arrival time
      3.097   15.572   clock network delay (propagated)
     -1.016   slack (VIOLATED)

The ``pc_ready`` path into the register block's unit gate (piece and event
counts) failed by 0.84 ns the same way. This is the reason for the RTL change
of commit ``3a26c02``: the handshake registers of the two input streams and
the register block's event register moved behind port gates of their own on
the root clock.

Detailed routing
================

Detailed routing started from 30,004 violations and took about 13 minutes an
iteration on 4 threads (20,005, 18,279 and 3,819 after the next three), and
reached none after eight iterations. The flow's antenna loop then found 109,
12, 7 and 6 violations in turn, each round a new routing pass. The global-route
adjustment on met1 and met2 was raised for run r06 to leave more to the
router. The run stopped at filler placement, whose check failed on the
padding around a tie cell (DPL-0011, DPL-0033), and was not taken further,
because run r06 had reached GDS by then.

Idle power
==========

The same chains, tried on the r06 placement with the idle power script
(placement parasitics), made 2.29 mW of idle standard-cell power against
14.37 mW at full load (15.9%). Of the idle power, 1.42 mW was in the chains
(0.72 mW in their ``clkbuf_8`` cells) and 0.81 mW in the ``clkbuf_16`` of the
root tree. The chains of run r06 are delay cells placed after the gates.

==========================  ===============  ==============
Figure                      After the tree   Global route
==========================  ===============  ==============
Setup WNS (slow)            -1.16 ns         -1.18 ns
Setup TNS (slow)            -2.6 ns          -2.4 ns
Hold WNS (fast)             +0.05 ns         +0.05 ns
Overflow                    --               0
==========================  ===============  ==============
