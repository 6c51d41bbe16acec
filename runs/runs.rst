..
   ------------------------------------------------------------------
   runs.rst : table of implementation runs
   ------------------------------------------------------------------

==============
Run table
==============

Each row is one run that decided something, with its record beside this file
(r10 to r13 in ``r10_sram_clock.rst``, r14 in ``r14_route_layers.rst``, r16
in ``r16_eco_split.rst``, r17 in ``r17_rebuild.rst``, trial t25 and run r18
in ``r18_route_margin.rst``, trials t26 and t27 and run r19 in
``r19_sram_gates.rst``, runs r20 to r23 in ``r22_seed_read_ahead.rst``, run
r24 in ``r24_signoff.rst``, runs r25 and r26 and trial t28 in
``r25_module_windows.rst``, runs r28 and r29 in ``r28_stale_flags.rst``,
run r30 in ``r30_compares_ahead.rst``, run r32 in ``r32_record.rst``, run
r33 in ``r33_header_register.rst``).
Runs r20 to r22, r25, r26 and r28 were stopped at the stage named, and their
figures are the flow's repair log at that stage (r25's slack after the tree,
its overflow after 35 of 100 global-route iterations, r28's slack at the
last logged iteration of the repair after global routing). Run r23's are the ECO's own measure after
its fourth and last round, with no sign-off, and run r29's the same measure
after its second round, where it was stopped, and run r30's the same
measure after its seventh and last round, and run r33's the same measure
at round 0 (its round 1 was stopped in detailed routing). Run r24 is the ECO and
sign-off of run r23's routed database with the ECO scripts of ``22761e6``. Trial t26's figures are its ECO's own measurement
after its last round, and trial t27's are sign-off's timing (hold at ss)
without an ECO. Slack is at the slow corner in mode ``func`` and
hold at the fast corner, from the flow's report of the last stage reached,
except for runs r06, r07, r08, r10, r13, r14, r16, r17, t25, r18, r19,
r24 and r32, whose figures are sign-off's (r08, r10, r13, r14, r16, r17,
r18, r19, r24 and r32 after their ECO, hold at the worst corner: tt for
r08, r13 and r32, ff for r14, r16, r17, t25, r18, r19 and r24). Cells are those of
synthesis. A dash marks a figure that the stage does not give.

=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
Run    Commit        Stage reached        WNS ns    TNS ns      Hold ns   Overflow  DRC    Cell area um2   Cells
=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
r01    ``5adb809``   synthesis            --        --          --        --        --     263,733         41,029
r02    ``5adb809``   detailed placement   -1.75     -9.08       +0.12     4         --     400,723         63,531
r03    ``88219b0``   detailed placement   +1.18     0.00        +0.08     0         --     280,459         44,826
r04    ``155bcd5``   global route         -3.44     --          +0.05     0         --     --              44,826
r05    ``9fa5bb5``   detailed route       -1.18     -2.4        +0.05     0         0      --              44,826
r06    ``904662c``   GDS, sign-off        -0.77     -0.87       +0.01     0         0      281,447         44,691
r07    ``ad39103``   GDS, sign-off        -1.74     -39.0       -0.85     0         0      281,447         44,691
r08    ``6ceb0de``   GDS, ECO, sign-off   +0.01     0.00        -0.005    0         0      --              44,691
r09    ``735375b``   global route         --        --          --        1,146     --     --              44,691
r10    ``731e3f9``   GDS, ECO, sign-off   +0.03     0.00        +0.047    0         0      --              44,691
r11    ``731e3f9``   GDS                  --        --          --        0         0      --              44,691
r12    uncommitted   clock tree           --        --          --        --        --     --              44,691
r13    ``81ab291``   GDS, ECO, sign-off   +0.03     0.00        +0.027    0         0      --              44,691
r14    ``8b90a7a``   GDS, ECO, sign-off   +0.03     0.00        +0.047    0         0      --              44,691
r16    ``f25a3b4``   GDS, ECO, sign-off   +0.04     0.00        +0.047    0         0      --              44,691
r17    ``8d6ea4e``   GDS, ECO, sign-off   +0.04     0.00        +0.047    0         0      --              44,691
t25    uncommitted   GDS, ECO, sign-off   -0.04     -0.04       -0.046    0         0      --              44,691
r18    ``9191ee4``   GDS, ECO, sign-off   +0.06     0.00        +0.023    0         0      --              44,691
t26    uncommitted   GDS, ECO             -0.24     --          +0.004    0         --     --              --
t27    uncommitted   GDS, sign-off        -1.14     --          -0.397    0         --     --              --
r19    ``f109c45``   GDS, ECO, sign-off   +0.05     0.00        +0.053    0         0      439,772         44,841
r20    ``10bb4a3``   global route         -4.25     --          --        0         --     --              --
r21    ``6e9f49a``   global route         --        --          --        682       --     --              --
r22    ``38419e2``   global route         -1.66     --          --        0         --     --              --
r23    ``d1c4928``   GDS, ECO round 4     +0.03     --          +0.024    0         0      --              43,375
r24    ``22761e6``   GDS, ECO, sign-off   +0.02     0.00        +0.039    0         0      479,923         43,375
r25    ``fb69c63``   global route         -1.90     --          --        2,513     --     --              49,625
r26    ``707e66b``   global route         -9.14     --          --        0         --     --              50,087
r28    ``560288a``   global route         -3.60     --          --        0         --     --              50,668
r29    ``1c42e00``   GDS, ECO round 2     -1.56     --          -0.011    0         0      --              51,108
r30    ``d3fb391``   GDS, ECO round 7     -0.32     --          +0.007    0         0      --              51,602
r32    ``554adf6``   GDS, ECO, sign-off   -0.32     -0.51       +0.006    0         0      592,187         51,602
r33    ``836b59e``   GDS, ECO round 0     -4.15     --          -3.252    0         0      --              51,666
=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
