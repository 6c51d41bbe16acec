..
   ------------------------------------------------------------------
   r02_place_two_engines.rst : placement with two engines
   ------------------------------------------------------------------

=========================================
Run r02: placement with two engines
=========================================

The first placement took the two-engine RTL (commit ``5adb809`` with matcher
edits that were then in progress and landed later in ``88219b0``) through
floorplan, global and detailed placement at 12.475 ns with the slow and fast
corners (``make place``). It ran with 8 threads.

The stock report after detailed placement (``3_detailed_place.rpt``) gave:

::

   tns max -9.08
   wns max -1.75
   worst slack max -1.75

The failing paths ran from ``pc_ready`` into the register block's counters
and from the seed queue's head through the matcher's momentum compare.
Global routing on this placement left four overflowed cells on the north
edge of the upper pixel-buffer banks, where the ingest staging nets reach the
banks' write data pins:

::

   violation type: Vertical congestion
        srcs: net:u_ingest.staging\[143\] net:u_ingest.staging\[147\]
        comment: capacity:1 usage:2 overflow:1

Two changes followed. The engine count went to one (run r01), and the
matcher moved its momentum key compare one cycle ahead, onto the seed about
to reach the queue head, so that the rank compare left the dispatch path.
Both changes are in commit ``88219b0``, which run r03 placed.

=====================  ==========  ==========
Figure                 r02         r03
=====================  ==========  ==========
Synthesized cells      63,531      44,826
WNS (slow) ns          -1.75       0.00
TNS (slow) ns          -9.08       0.00
Hold (fast) ns         +0.12       +0.08
Route overflow cells   4           0
=====================  ==========  ==========
