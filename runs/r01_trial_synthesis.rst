..
   ------------------------------------------------------------------
   r01_trial_synthesis.rst : first synthesis and engine count
   ------------------------------------------------------------------

======================================
Run r01: first synthesis, engine count
======================================

The first synthesis of the full RTL (commit ``5adb809``, ORFS with the
approved-list dont-use line, empty adder map, ``ABC_AREA = 1`` and
``SYNTH_ARGS = -noabc``) gave far more cells than the plan's 38,000 with two
engines. The same RTL was synthesized again with ``SPLIT_ENGINES`` = 1. The
counts below are Yosys's own statistics (``synth_stat.txt``).

=================  ==========  ==============  ===========  ============  ===========
``SPLIT_ENGINES``  Cells       Cell area um2   Flip-flops   Clock gates   Macros
=================  ==========  ==============  ===========  ============  ===========
2                  63,531      400,723         6,112        99            7
1                  41,029      263,733         4,218        74            7
=================  ==========  ==============  ===========  ============  ===========

One engine costs about 22,500 cells and the shared logic about 18,500, against
the plan's 15,000 and 7,500. The excess in the shared part is mostly the
candidate window's compare and ranking logic and the counters. With one
engine the block is 3,029 cells (8%) above the planned size, and with two it
would be 67% above, so ``SPLIT_ENGINES`` is set to 1. Nothing was added or
cut to reach a size.

One engine still meets the throughput goal. The workload run of the bench
measures 15.2 cycles per cluster (``FIGURE cluster_interval_cycles``) with one
engine, against the limit of 32 engine cycles per cluster, and the latency run
measures 33 cycles against 44. A cluster with four seeds occupies the engine
for 26 cycles, so the limit holds for every cluster size.

Not checked in this run: timing (the placement runs judge it) and the
off-list count of this netlist (the flow's per-stage count does).
