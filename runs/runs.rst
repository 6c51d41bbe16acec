..
   ------------------------------------------------------------------
   runs.rst : table of implementation runs
   ------------------------------------------------------------------

==============
Run table
==============

Each row is one run that decided something, with its record beside this
file. Slack is at the slow corner in mode ``func`` and hold at the fast
corner. A dash marks a figure that the stage does not give.

=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
Run    Commit        Stage reached        WNS ns    TNS ns      Hold ns   Overflow  DRC    Cell area um2   Cells
=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
r01    ``5adb809``   synthesis            --        --          --        --        --     263,733         41,029
r02    ``5adb809``   detailed placement   -1.75     -9.08       +0.12     4         --     400,723         63,531
r03    ``88219b0``   detailed placement   +1.18     0.00        +0.08     0         --     280,459         44,826
=====  ============  ===================  ========  ==========  ========  ========  =====  ==============  ======
