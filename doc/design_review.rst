..
   ------------------------------------------------------------------
   design_review.rst : review findings and their coverage
   ------------------------------------------------------------------

===============================
Design review of the plan
===============================

The plan was reviewed before design work by readings that worked concrete
cases through it. Each finding below was fixed in the plan or in the
specification (the interface specification and the block specification), and
each names the test or run that covers it. Bench runs are listed in the
verification plan. The table holds every finding.

=====  ==================================================================  ========  ==================================================================  ==============================================================
ID     Failing case                                                        Severity  Fix                                                                 Covered by
=====  ==================================================================  ========  ==================================================================  ==============================================================
R1     Sixteen seeds of one module fill the candidate window while a       serious   Look-ahead at the seed queue head counts as evidence for dispatch,  Bench run ``limits`` (16 and 17 or more seeds of one module,
       window of that module waits and the next seed has a later module.             and a full window of one module evicts its oldest entry when the    then a later module and a marker), ``EVICTED_SEEDS`` read back
       Nothing retires or dispatches, and the block hangs.                           head has the same module.
R2     With the seed stream an event ahead, retirement by module removes   serious   Matching, retirement and dispatch within one event. Markers carry   Bench run ``markers`` (seed stream a full event ahead, one marker
       the next event's seeds, and a lost marker shifts every later                  an 8-bit event number, are paired by number, and the stream that    dropped on each stream), ``MISMATCHED_EVENTS`` and
       event.                                                                        is behind is discarded up to its next marker.                       ``DISCARDED_*`` read back
R3     A remainder piece needs module, origin, count, charge and two sums  serious   A cluster word goes ahead of each cluster's pieces, and the piece   Every bench run compares every output word of every kind. The
       in one 64-bit word (73 to 85 bits).                                           word keeps exact sums relative to the origin.                       latency run measures to the first piece word.
R4     A toggle-based done signal gives a stale acknowledge after a core   serious   Level four-phase handshake. Each reset is synchronized into the     Bench runs ``reset_core``, ``reset_reg`` and ``reset_both`` at
       reset, and an early acknowledge after a register-port reset.                  other domain and clears both sides' handshake registers.            the minimum reset length, with an access in the first cycle
                                                                                                                                                         after each reset and a reset in each cycle of a transfer
R5     A load-enable register maps to ``edfxtp``, whose only scan twin     serious   ``edfxtp`` and ``edfxbp`` are kept out of synthesis, and a check    Test of the cell-list script, and the scan check after the swap,
       ``sedfxtp`` is off the approved list, so it stays unscanned.                  after the scan swap fails on any flip-flop that is not a scan one.  seen to fail on a netlist with a plain flip-flop
R6     The platform's adder map brings in ``fa_1`` and ``ha_1``, and the   serious   Empty adder map, and ``set_dont_use`` in a hook of every OpenROAD   Off-list count per stage in CI and in the full flow, seen to
       stock floorplan repair can size a buffer up to ``buf_16``.                    step, the floorplan included.                                       fail on a netlist with an off-list cell
R7     Keeping only the residual loses a claimed pixel's original charge   minor     A charge register beside the residual, an owner map, and a copy of  Bench run ``limits`` and ``split`` (claimed pixels whose residual
       before the sums.                                                              both to the sum stage.                                              differs from their charge)
R8     With six matches, the first four in window order are sent instead   minor     Matches are ranked by momentum and the four highest are sent.       Bench run ``limits`` (six matches in reverse momentum order),
       of the four of highest momentum.                                                                                                                  ``OVERFLOW_SEEDS`` read back
R9     At three engines a full window needs 12 input cycles against a      minor     No fix at the interface. At three engines the rate holds for        The workload run states its cluster-size distribution
       10.7-cycle target.                                                            clusters of at most 54 pixels.
R10    All banks upright put about 150 pins of read and write data into    minor     Upper bank row mirrored (MX), a 90 um middle channel that opens     Placement and global-route run records with the congestion map
       one 67 um channel, and no read bus leaves east.                               east between the engines, write ports facing outward.
R11    Drawn macro top edges miss the 0.8 um offset above the 6.9 um grid  minor     The floorplan script computes each macro's position from the rule.  The floorplan check in CI holds each macro's top-edge offset
       that routed.
S1     A lost seed marker leaves stored event parities opposite for every  serious   No stored parity. The candidate window holds one event, markers     Bench run ``markers`` (lost seed marker, lost cluster marker,
       later event, and a core reset in mid-traffic does the same, so the            pair by event number only, and a mismatch discards the stream that  streams resumed in different events after a core reset in
       streams never realign.                                                        is behind up to its next marker.                                    ``reset_core``)
S2     One parity bit confuses events two apart: with events 10 and 11     serious   No seed behind a held seed marker is loaded until that marker       Bench run ``markers`` (events without seeds between events with
       empty, a seed of event 12 joins a window of event 10.                         retires, so the candidate window never holds two events.            seeds, seed stream ahead)
S3     A pixel below threshold where a seed predicts no charge is given    serious   A seed marks only unowned, nonempty pixels with a nonzero           Bench run ``split`` (a pixel of charge 2 outside every footprint,
       to that seed, empty pixels are counted, and a below-threshold                 prediction whose new residual is below threshold. Every other       a below-threshold pixel at another seed's crossing), and the
       pixel outside every footprint is lost from all pieces.                        unowned, nonempty pixel is a leftover.                              model's directed tests
S4     A reset of one domain clears the other domain's handshake           serious   Each reset enters the other domain through a two-flop synchronizer  Clock-domain crossing check of the netlist (synchronizer
       registers asynchronously, so a register write can capture some                on both edges and acts as a synchronous clear of the handshake      structure), and bench run ``reset_reg`` (a written register
       bits and not others.                                                          only. Address and write-data holding registers have no reset.       holds the whole old or the whole new value)
=====  ==================================================================  ========  ==================================================================  ==============================================================

Checked by reading and found sound: the outline arithmetic, the pins per
edge, the residual loop estimate, the SRAM read paths, the static IR estimate,
the idle power floor, the latency walk and the engine occupancy at two
engines. These are estimates from reading, and the run records replace them
with measured figures.


Review of the one-engine plan
=============================

The change from two engines to one was reviewed in the same way, by a reading
of the requirements and the changed plan alone. Its findings are listed in
the table below, with the fix or the reason for none.

=====  ==================================================================  ========  ==================================================================  ==============================================================
ID     Failing case                                                        Severity  Fix                                                                 Covered by
=====  ==================================================================  ========  ==================================================================  ==============================================================
N1     The interface gave the rate for two and three engines only, and     serious   The interface states the built rate (one cluster every 32 cycles)   Goal ``engine_cycles_per_cluster`` from bench run
       the plan claimed the one-engine rate for every cluster size,                  and the word limits for one, two and three engines. The plan cites  ``workload``, and bench run ``seeds`` (clusters of 31 pixel
       though a cluster may carry any number of pixel words (41 input                it.                                                                 words with four seeds)
       cycles for 40 words).
N2     The 26-cycle engine interval assumes that the next window is        serious   The plan states the dispatch register: a ranked window waits there  Bench run ``seeds`` (back-to-back clusters of one or two pixel
       matched while the engine is busy, which the plan did not say.                 until an engine is free, and the matcher then starts on the next    words with four seeds each, interval at most 32 cycles)
       Without overlap, small clusters with four seeds take 8 + 26 = 34              window.
       cycles.
N3     With one engine full-load power roughly halves while the idle       serious   No change to the plan. The ratio is measured on the final netlist   Idle power script on the routed design (``make idle-power``)
       floor stays, so the 15% idle ratio is harder than the plan's two-             with parasitics.
       engine argument assumed.
N4     The floorplan text still placed engine 0 above engine 1, and the    minor     Text rewritten for one engine at the mouth of the middle channel.   Floorplan check in CI and the placement pictures in the run
       reason for a flat build named identical engines.                                                                                                  records
N5     The outline was sized from the two-engine area, and with one        minor     The outline stays. Taps, the tree and repair add about 8 points,    Floorplan check in CI (utilization 42% to 60%) and the
       engine placement fills it to 43.7% against the 45% starting                   so the routed block sits near 52%, which leaves routing room. The   utilization of the routed run
       target.                                                                       plan states the reason. (The finding's strip of 86 um mixed core
                                                                                     and die coordinates: the north strip is 97 um in die coordinates.)
N6     The clock pins sit under pixel buffer bank 1, and the plan gave no  minor     Port buffers at the pins, unit gates at the register centroid east  Clock skew script (``make clock-skew``) and sign-off timing on
       latency or skew budget behind the 0.6 ns target.                              of the buffer, and a balancing script (clock tree section of the    the routed design
                                                                                     plan).
N7     The header store's write port faces north, away from the ingest,    minor     No change. The write paths have a full cycle and are timed.         Sign-off timing of the routed design, paths into ``din0`` and
       and banks 0 and 1 are written from about 940 um away through the                                                                                  ``addr0`` of every macro
       west strip.
N8     The plan had no port budget table, and a registered ``pc_ready``    minor     A port budget table in the plan. ``pc_ready`` acts directly on the  Sign-off port budgets, and the protocol checker in every bench
       would load a new word over one not yet taken.                                 output register's hold, as the interface's handshake requires.      run (``backpressure`` stalls the output)
N9     The SRAMs have a typical view only, and a 10% derate may not cover  minor     No fix in the kit. Every figure on an SRAM path is marked as an     Sign-off timing, which applies its own 10% to typical-only
       the slow corner, on a read path of half a cycle.                              estimate, and the read data is registered before any logic.         instances
N10    One engine at 41,029 cells is still 8% over the planned 38,000,     minor     No change. The requirements give about 38,000 cells, and the cell   Cell count of each run in the run table
       and the shared logic is about 2.5 times its estimate.                         ceiling of the limits is 76,000.
N11    The latency condition did not say whether seeds of earlier modules  minor     The 44-cycle bound holds with up to 16 seeds of earlier modules     Bench run ``seeds`` (latency with 0 to 16 seeds ahead, each
       may stand ahead of the cluster's seeds. Six such seeds add six                ahead. The seed queue reads 32 seeds ahead while the matcher        window judged against 44 cycles)
       loads to the match step.                                                      waits, and drops the earlier-module seeds among them together.
N12    The latency condition left out the seeds of the window's module     serious   The read-ahead places grow to 32 and report whether they hold a     Bench run ``seeds``, phase 3 (8, 12 or 16 seeds of the module
       that belong to its other windows. The matcher loaded every seed of            later module's seed and any seed of the module inside the window.   with 0, 8 or 16 ahead, every window judged against 44 cycles)
       the module before it ranked, so with 16 of them and 16 of earlier             The window ranks once they do not hold one inside, and the
       modules queued the first window took 52 cycles.                               module's other seeds stay queued for its later windows. A seed of
                                                                                     the module that misses the window and is queued ahead of one that
                                                                                     matches it still costs one cycle (listed as open).
N13    The seed queue's drop flags are registered on its unit clock,       serious   A drop acts on the flags only when the matcher took seeds in the    Bench run ``seeds``, phase 4 (eight pairs of events, output
       which stops between windows. The first window after a marker pair,            cycle just before, which a register on the queue's unit clock       words against the model; fails on ``3558e63``); the
       with no seed moved since, dropped on the marker phase's flags,                shows (its gate stays open for the cycle after). The places'        assertions, seen to fire on copies with the old timing
       where module 4095 marks every held seed as below, so seeds of its             summary is compared against the queue's copy of the window's        (verification plan, section 7.7)
       own module were lost and the pieces were wrong.                               module and corners and is read from the second collect cycle on.
                                                                                     Assertions hold both (drop_flags_current, summary_current).
=====  ==================================================================  ========  ==================================================================  ==============================================================


Review of the closure changes
=============================

Run r06 took the design to GDS, and a reading of what landed raised the
findings C1 to C6 below, each a case that a run had to show closed or open.
The changes they brought (outline, clock structure, mode ``shift``) were
then reviewed by a reading of the requirements and the changed plan alone,
which raised K1 to K10, and the change to the SRAM clock branches (runs
r10 and r11) by a second such reading, which raised M1 to M6. Each row names the run or check that covers it, and
the run records give the figures.

=====  ==================================================================  ========  ==================================================================  ==============================================================
ID     Failing case                                                        Severity  Fix                                                                 Covered by
=====  ==================================================================  ========  ==================================================================  ==============================================================
C1     The outline was sized for two engines: 42.6% at the start against   minor     Core of 2,734.24 x 1,822.40 um, macro and pin positions by the      Floorplan check (starting utilization 45% within one point,
       the 45% starting utilization, on a 5.27 mm2 core.                             same rules. The floorplan check holds the starting utilization to   read from the floorplan database): fails r06 at 42.9%, passes
                                                                                     45% within one point. The netlist with 32 read-ahead places misses  r07 at 45.3%, reports r30 as a listed miss and fails it when
                                                                                     it (47.0% in run r30), and a core for 45% would put the die over    the row is taken out. Goal ``die_area_um2`` in sign-off
                                                                                     its 5.10 mm2 limit, so the miss is listed in sign-off's pending
                                                                                     list and reported by the check.
C2     Registers passed zero, one or two gates and SRAM pins none, so      serious   Equal gate levels with ``clkbuf_4`` stand-ins, trunks from the      Clock structure trials and the tree stage of run r07; clock
       1,032 balancing cells gave 7.35 ns of latency at ss, the gate                 root point, a leaf split and balancing chains that end on a         skew script at ss and ff; sign-off ``clocks``; idle power
       enable miss, 496 ps of clock slew and a small idle margin.                    ``clkbuf_8`` (specification, section 5.1).                          script
C3     Four unit-gate enables missed by up to 0.77 ns, the gate's clock    serious   No RTL change while the shorter tree closes them; an enable one     Sign-off ``slack`` in mode ``func`` at ss, gating checks of the
       arriving 5.4 ns before the launching register's.                              cycle ahead beside the gate otherwise.                              unit gates
C4     1,331 pins over 1.0 ns and 8 over capacitance at ss after           serious   20% slew and capacitance margins in every repair, repair again      Sign-off ``electrical`` at every corner, and the ECO stage's
       extraction, and SRAM ``dout1`` pins over 27.56 fF at tt.                      after antenna diodes, a buffer at each heavily loaded SRAM read     before and after counts
                                                                                     data pin, and an ECO stage on the routed database.
C5     Mode ``shift`` held ``scan_en`` at 1 and ``func`` at 0, so the      minor     ``scan_en`` free in mode ``shift``, its paths bounded at one        Timing of mode ``shift`` in sign-off, with the worst
       scan-enable net and the capture cycle were timed in neither.                  core period from the port. The flow's own setting moved to          scan-enable path in the run record
                                                                                     ``flow_scan.sdc``.
C6     Clock nets routed at minimum width and spacing since GRT-0183.      minor     A double-spacing rule on the trunks, port buffers and gate          Global-route trial on the tree of run r07 (record of run r07)
                                                                                     outputs was tried on its own.
K1     The insertion-delay target was missing, and OCV and the fast        serious   Target derived from stage delays in the specification. Skew is      Clock skew script at ss and ff on the routed design; sign-off
       corner were not counted in the skew budget.                                   measured at both corners after routing.                             hold at ff
K2     Port budgets count from the mean arrival of one corner, and only    minor     No change. The reference register's arrival is taken at each        Sign-off port timing at ss and ff
       maximum budgets were given.                                                   corner in its own session, and every input has a minimum budget
                                                                                     (0.1 ns) in the constraints.
K3     The fourteen SRAM clock branches are never gated and may take a     serious   No change to the RTL (the macros run on the root clock). The        Idle power script (at most 15%) and the power reports
       large part of the 15% idle allowance.                                         plan states them as the main part of the idle power.
K4     The clock pins and the register block sit in a 53 um strip under    minor     No change. The strip routed in runs r05 and r06, and the clock      Global-route overflow of run r07, and the pin-side check
       pixel bank 1, which also carries the banks' write ports.                      leaves it through a port buffer.
K5     The trunks (their count, routing and protection) were unstated,     minor     The plan gives the count (100 in run r07). Trunk cells are fixed,   Global-route overflow of run r07; clock slew in sign-off
       and all leave one point.                                                      and their slew is judged by sign-off.
K6     In mode ``shift`` the clocks' relation, the crossing captures and   minor     No change. The crossings keep their one-period bound without a      Sign-off ``crossings`` and timing of mode ``shift``
       the reset bypass were unstated.                                               hold check in both modes, and the reset assertion bound holds.
K7     Gating checks at the root gates lose the subtree's latency.         minor     Covered by C3.                                                      Sign-off ``slack``
K8     The mode table, the budget table and the stand-in wording           minor     Wording corrected; ``scan_*`` budgets apply where the port is not   Reading of the specification
       disagreed.                                                                    held by case analysis.
K9     Met4 straps across the macros could meet their rings.               minor     No change. The grid joins the rings with met4 and met5 as before.   Sign-off ``lvs``, ``drc`` and ``grid``
K10    The 95 um north strip did not match the macro positions             minor     The specification gives the strip as 100 um.                        Floorplan check
       (100.58 um).
M1     (Shared SRAM subtree, run r11.) The SRAM pins would arrive 0.3      serious   The shared subtree was withdrawn for its clock slew (record of      Sign-off ``slack`` at ss on the read-data paths (run r10)
       to 1.0 ns after the registers, and the read data, launched on                 runs r10 and r11). In r10 the SRAM pins arrive 1.0 to 1.6 ns
       the falling edge, keeps about 0.15 ns after OCV at ss.                        ahead of the registers, which gives the read data that margin.
M2     Macro clock pins are not counted in the 0.6 ns core skew: an        serious   Open. The core skew script leaves the macro pins out and says how   Core skew script (macro pins left out, their count printed);
       SRAM pin 1.0 ns from a register that writes it is skew that a                 many; r10 puts them 1.0 to 1.6 ns ahead of the registers on         SRAM clock arrivals in the record of runs r10 and r11
       report over all sinks would show.                                             purpose. Whether the target counts them is not settled.
M3     A later SRAM clock doubles the hold delay that the 328 port-0       minor     In r10 the SRAM clock is earlier than the registers, which eases    Sign-off ``slack`` hold at ff and tt (run r10)
       inputs need at ff (0.85 ns hold with the derate).                             that hold and costs their setup (1.74 ns or more left).
M4     The plan did not show the idle ratio reaching 15%: the saving       minor     The split of idle power before the change is in the record of       Idle power script on run r10
       lowers the full-load power too.                                               runs r10 and r11.
M5     The shared stand-in's centroid lies inside bank 3.                  minor     Withdrawn with M1; r10's stand-ins sit beside their pins.           Placement check of the tree stage
M6     Wording: "every branch is balanced", the subtree delay row and      minor     Reworded for r10 (register branches balanced, SRAM branches not).   Reading of the specification
       the idle list no longer matched the plan.
T1     (Post-route clock trim, ECO.) A plan on r13_eco's last round        serious   A plan may raise the mean arrival by 0.20 ns at most, and ties go   Sign-off ``slack`` setup at ss on run r14 after the ECO, and
       raised the mean register arrival by 1.04 ns to pull every register            to the lower window. The planner gives up on r13_eco.               the planner's mean rise in the ECO log
       up to one late group. The root gates keep their clock, so the port
       gate enables lose about 1 ns at ss (sd_valid to the seed-queue
       port gate +0.029 to -1.015 ns, estimated).
T2     The round's setup and hold repair was decided by the figures read   serious   The constraints are read again after the plan is applied, and the   The ECO log's figures after each trim; sign-off hold at ff in
       before the plan was applied, so a round that only trims would                 round's figures taken then decide the repair.                       both modes
       repair nothing (estimated: 50 hold misses at ff, 30 of them scan
       shift paths).
T3     No stage can come out on the way to r13's latest registers, so the  serious   Bounded by T1's limit. The late groups are fixed at their nets by   Core skew script on run r14 after the ECO
       window stays at their arrival and 4,218 of 4,282 registers would              the routing change (met3 whole) and the clock net split.
       be raised about 1.1 ns.
T4     Trim stages and clock net splits could never come out again, so     serious   Trim stages can come out like balancing stages. A split in the      Per-round trim reports of run r14's ECO; core skew script
       rounds can only add latency, and a split in the last round is                 last round stays unbalanced and is judged by the skew script.
       never balanced.
T5     A planner that failed read as nothing to trim, so the rounds could  minor     A failed planner keeps the rounds going and is printed in the ECO   ECO log
       stop as if converged.                                                         log.
T6     The bypass of a stage has not run inside a round with incremental   minor     Rounds 1 and 2 of run r14 took seven stages out with the router     Sign-off ``lvs`` and ``drc`` of r14's final database, which
       global routing open.                                                          open. No round was checked on its own.                              carries those rounds
T7     Seven ungated registers would get stages of their own, which run    minor     No stage goes in front of an ungated register.                      Planner report; idle power script
       at idle and delay the core reset release and a gate enable.
T8     The specification did not describe the trim, and a commit message   minor     Step 6 of section 5.1, and the run record of r14 names each         Reading of the specification
       gave a stage count without its database.                                      database.
=====  ==================================================================  ========  ==================================================================  ==============================================================

The covering runs stand as follows after run r16 (a clean clone's
``make signoff`` at commit ``f25a3b4``: the flow as in r14, the ECO and
the sign-off). C1 is closed: the floorplan check fails r06 and passes r07
to r16, and the die goal passes. C3 is closed: the unit gate enables meet
setup after the ECO with no RTL change. C4 is open with 3 slew pins at ss
(1.327 ns at bank 0's ``din0[31]``, 1.104 ns at ``place12269/A`` and its
diode), none at tt and none over capacitance: both nets run from the logic
above the banks round a macro to a pin on a bank's lower side, and the
ECO's second round, which split them along their routes, was left with 25
router violations, the same after a complete reroute (trial t18), and 33
to 213 with the two nets' guides widened or raised to met3 and met4 (trials
t20 to t24b), so it is not used. C5 is open: ``scan_en`` misses its
one-period bound from the port by 18.345 ns at ss, since the bound counts
the 20 ns input budget and the tree's latency through the input delay's
reference pin; the flow times the enable, so it reaches its last SE pin
6.07 ns after the port (run r14; 31.7 ns in r13). C2 is closed: the clock
slew limit, the port skew (0.166 ns), the idle ratio (12.8%) and the core
skew (0.535 ns at ss, 0.197 ns at ff) are met. K1 is closed by those
measurements; K3 is closed by the idle ratio. C6 was tried and failed to
converge, so the default rule stays. M2 is open: the core skew script now
prints the SRAM clock pins apart, and with them the spread is 2.039 ns at
ss and 0.690 ns at ff (run r16), against 0.535 and 0.197 without; whether
the target counts them is not settled. Of the trim findings, T1 to T5, T7
and T8 are closed by the changes in the table and runs r14 and r16; T6 is
covered by the lvs and drc of r16's final database, which carries the six
stages that its first ECO round took out, but no round was checked on its
own. The records of runs r07, r08, r10 to r14 and r16 give the figures.

Run r18 (commit ``9191ee4``: the flow again from global routing on r16's
clock tree database, whose rebuild r17 equals r16, then the ECO and the
sign-off) closes C4. Its repair after global routing aims 50% inside the
slew limit, since the antenna diodes and the detours round the macros come
after it; the routed database had 11 slew pins at ss instead of 478, the
ECO's first round left none, and sign-off's ``electrical`` check finds no
pin over its slew or capacitance limit at any corner. A 50% margin in every
repair (trial t25) moved the placement and the tree (core skew 0.893 ns at
ss) and its ECO did not route, so the margin stays at 20% before global
routing and in the ECO. In r18, C2 holds with the core skew at 0.475 ns at
ss and 0.157 ns at ff and the idle ratio at 12.5%; C5 stays open (-18.513
ns at ss); with the SRAM clock pins the spread is 2.034 ns at ss and 0.676
ns at ff (M2, open). The record of run r18 gives the figures.


Review of the SRAM port clock gates and the shift enables
==========================================================

Run r18 left two findings open: C5, the one shift enable that fed both
clock domains, and M2, the SRAM clock pins outside the core skew. The
change that closes them (one shift enable for each domain, and a clock
gate for each SRAM port, with its pin balanced behind the gate and trimmed
after routing) was shaped by the three cases D1 to D3 below. The changed
plan (specification, sections 4 and 5.1) was then read against the
requirements by a reviewer who had no part in the change, who worked
failing cases through the RTL, the clock scripts and the earlier runs'
databases, and raised P1 to P12 (there is no P6). Each row names the run
or check that covers it.

=====  ==================================================================  ========  ==================================================================  ==============================================================
ID     Failing case                                                        Severity  Fix                                                                 Covered by
=====  ==================================================================  ========  ==================================================================  ==============================================================
D1     (Scan enable, run r18.) One enable port fed the SE pins of both     serious   A second shift enable, scan_en_reg, drives chain 7's SE pins and    Early sign-off in CI (sdc, constrained); sign-off timing and
       asynchronous domains: scan_en, timed against clk, reached the 50              the test enable of the two reg_clk gates, timed against reg_clk     crossings of run r19; scan check (chain 7's SCE from
       registers of chain 7 on reg_clk. Sign-off's constrained check                 from its 20 ns budget; scan_en drives only the clk domain. Neither  scan_en_reg, seen to fail with one chain-7 SCE on scan_en);
       wants a bound on that crossing (run r08 cut it as a false path and            carries set_max_delay. Both are held at 0 in mode func and free in  scan shift simulation with both enables
       failed there, and in CI's early run), and any bound counts the 20             mode shift, and the tester switches them together (RTL change
       ns input delay and the 4.7 ns reference latency (-18.513 ns at ss             after freeze).
       in r18).
D2     (Post-route trim, run r18.) The trim skipped the SRAM clock pins.   serious   The trim takes the SRAM pins as sinks: a pin outside the register   Trim report of each ECO round of run r19; core skew script
       With the registers spread 0.475 ns, an SRAM pin has about 0.125 ns            window goes to the registers' mean after the plan, by stages taken  with the SRAM pins at ss and ff
       of room, so one clkbuf_2 stage (about 0.25 ns at ss) that the trim            out behind its gate and clkbuf_2 stages put in front of its
       puts ahead of the earliest subtree leaves an SRAM pin set at the              clkbuf_8.
       early edge 0.725 ns from the latest register, and routing moves
       the registers (r08: 4.79 to 5.22 ns at placement, 4.86 to 6.85 ns
       after routing).
D3     (SRAM port gates.) Behind a port gate the read data holds its last  serious   The specification states the rule (every read-data register loads   Bench runs b1 and b3; the nine copies of the verification plan
       value, where the macro's model drove it unknown after an                      in the cycle after its read and at no other time), and the bench    fail with the assertions on
       unselected edge, so a read-data register that loads late or in                asserts it for the pixel rows, the header and the three seed look-
       every cycle no longer shows as unknown: four of nine copies with              ahead places.
       such a load pass every bench run without assertions.
P1     The SRAM hubs were grouped and placed from where placement had      serious   Each SRAM port gate is moved beside its pin before the hubs are     Tree stage log (hub count) and clock groups report of run r19;
       left the port gates, 17 to 1,063 um from their pins: three hubs,              grouped: six hubs in the trial tree stage, 0.09 ns of slew at the   sign-off clocks (clock slew)
       one driving seven gates up to 1,436 um away, with 1.06 to 1.16 ns             SRAM pins.
       of clock slew at their CLK pins at ss (placement parasitics).
P2     scan_en_reg was in the RTL only: chain 7's SE pins stayed on        serious   As D1: chain 7's SCE on scan_en_reg at the stitch, a per-chain      As D1, and the four-state reset simulation
       scan_en, the port had no case value or input delay, both benches              enable check, constraints in both modes, both benches drive it,
       left it open, and the specification's tables did not name it.                 interface and specification tables.
P3     The macro latches its select on each rising edge and keeps the      serious   Each port's gate stays open one cycle after each access (a          Port assertions in the bench (run b3); two copies without the
       selected row's wordline and sense enable on while its clock is                register in the wrapper keeps the select of the last edge), so the  extra edge fail 11 of 12 runs
       low. A port stopped right after an access keeps its row open; when            macro sees the unselected edge that ends the access before its
       the seed queue drains, port 1 stays on the row of the last entry              clock stops. No circuit simulation of the macro was run.
       read, and the next seed write lands in that row unless its address
       is a multiple of 4.
P4     The macro's Liberty gives only falling-edge arcs from its clock to  serious   Wording corrected (after every rising edge). The core skew now      Core skew script with the SRAM pins (run r19); bench with the
       the read data, while its model drives the read data unknown 1 ns              counts the SRAM pins, so a read pin is at most 0.6 ns ahead of its  macro's model
       after every rising edge, so nothing times how long the read data              read-data registers, against the model's 1 ns. The macro's real
       holds after the edge that the read-data register captures on. With            figure is not known from the kit, and no hold check was added:
       r18's pins 0.9 to 1.77 ns ahead of the registers, the model's                 open.
       unknown would reach the register first.
P5     With the SRAM pins at the registers' mean, the port-0 inputs lose   minor     The flow and the ECO repair hold at ss and ff; the pins aim at the  Sign-off hold at ff and tt of run r19
       the hold margin that early pins gave them (estimated from r18 at              mean, not the window's top.
       ff: seed queue din0 from +0.48 to about +0.02 to -0.04 ns).
P7     The SRAM part of the trim planned from the pins' arrivals before    serious   Each SRAM pin's arrival is first moved by every stage that the      Trim reports of run r19
       the register plan, which can take out a stage above an SRAM gate              register plan takes out on its path to the port.
       (r18: a stage on the root net and one in front of the root stand-
       in, about 0.22 ns each).
P8     Pins held to half a stage round a mean that moves each round would  minor     A pin inside the register window is left alone; only pins outside   ECO log of run r19 (rounds and trim changes)
       give a trim change in almost every round, so the ECO rounds would             it are moved.
       not end early.
P9     The trim only reports a pin that it cannot bring into the window,   minor     Late pins combine stages taken out with clkbuf_2 stages put in,     Trim reports and core skew script of run r19
       and a pin whose chain is one delay cell cannot be moved back by               and the report counts the pins left outside; the core skew script
       less.                                                                         judges the result.
P10    The skew check's broken copy delays a register only; if the macros  minor     The script fails unless every macro clock pin is found as a sink    Core skew script on run r18's database (fails) and on run r19
       stopped being found as sinks, the check would pass on the                     of clk. Run r18's database fails it at 2.034 ns.
       registers alone.
P11    The specification said that the bench asserts the read-data rule    minor     Assertions added (D3).                                              Bench run b3
       before any assertion existed.
P12    Wording: hubs grouped by pins, the idle list, the mean argued       minor     Specification sections 4, 5, 5.1 and 5.2 reworded.                  Reading of the specification
       against the window, the exactness of step 5, the tables without
       scan_en_reg, '1 to 2 ns ahead'.
D4     (Trial t26, ECO.) After routing, three registers behind one         serious   The trim searches down to the window that holds the earliest        Trim reports of trial t26's second ECO and of run r19 (0.5 ns
       matcher leaf came 1.5 ns after the rest (a balancing clkbuf_2 at              register, allows stages in front of a single ungated register       windows in every round); core skew script on run r19
       the end of a routed 0.54 pF leaf net took 1.28 ns), and the reset             (which reverses T7 for such registers), and widens its window in
       synchronizer's first stage, ungated, sat 0.5 ns ahead of 1,300                0.05 ns steps where no plan fits 0.5 ns. On t26's databases it
       registers. The trim searched only 1.5 ns below the latest register            then planned a 0.80 ns and then a 0.5 ns window.
       and put no stage in front of an ungated register, so it found no
       plan in any round, and the registers stayed spread 1.27 ns at ss.
D5     (Trial t26, ECO round 3.) After the trim put in 40 stages, the      serious   A second stop of the same kind ends the round's setup repair, with  Trial t26's second ECO (all four rounds written); run r19's
       round's setup repair stopped at GRT-0703, and again when repeated             the moves up to it standing, and the round goes on.                 ECO
       without buffering, so the ECO ended with no database and make
       signoff would have failed without a result.
D6     (Run r19.) The ECO left one buffer, place12711, in the layout with  minor     Each ECO round removes every cell that has no signal connection     Sign-off structure of run r24 (passes); ECO log of run r24
       both pins unconnected; sign-off's structure check reports its                 before legalization (flow/eco.tcl). Runs r23 and r24 removed
       input as undriven.                                                            place17905 in round 1.
D7     (Run r19.) Twelve clock pins of one ingest leaf see up to 249 ps    serious   Each ECO round lists the register clock pins over 135 ps at tt      Sign-off clocks of run r24 (129.84 ps, 0 pins over); ECO log
       of clock slew at tt against 150 ps. The ECO splits clock nets only            (flow/clock_slew.tcl). The next round drives them from clkbuf_8     of run r24
       over the 1.0 ns slew limit.                                                   cells in compact groups (at most four registers within 80 um), and
                                                                                     the trim balances the stage. Groups of eight along one axis left
                                                                                     211 ps in run r23.
=====  ==================================================================  ========  ==================================================================  ==============================================================


The change was judged in trials t26 and t27 and run r19 (a clean clone's
``make signoff`` of commit ``f109c45``), which also raised D4 to D7. Run
r19 closes C5 and D1 (mode ``shift`` meets setup and hold, each enable
reaching only its own domain: ``scan_en`` +24.0 ns setup at ss, ``scan_en_reg``
+27.6 ns, hold +0.311 and +0.175 ns at ff), and M2 with D2 and P1 (core
skew with every sink of ``clk`` counted 0.479 ns at ss and 0.194 ns at ff,
the SRAM pins inside the registers' range at every corner, idle ratio 12.4%).
D3, P3 and P11 are covered by the bench and its copies, and P5 by hold at ff
(+0.085 ns at the low seed memory's ``din0[31]``). P4 stays open, as the kit
gives no rising-edge arc for the read data. The unit gate enables met setup
by 0.053 ns at ss in r19, but missed by up to 0.6 ns in trial t26 with
another placement, so C3 holds only narrowly. The record of run r19
(``runs/r19_sram_gates.rst``) gives the figures. Run r24, the sign-off of
the current RTL with the ECO of commit ``22761e6`` (``runs/r24_signoff.rst``),
closes D6 and D7, and its binding path is again a unit gate enable (the
register file's, +0.020 ns at ss).
