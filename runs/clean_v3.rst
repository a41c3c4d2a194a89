Detailed route in a session of its own (runs clean_v3 and clean_v4)
===================================================================

Run clean_v2 (runs/clean_v2.rst) showed that two clean runs of the release
commit part in the route stage's detailed route, which then ran in the
session of global route and repair, so that the ECO views of one run are
not rebuilt by the next ([[rebuilt]], in signoff/pending). Commit 1d1871c
ends the route stage at 7_groute.odb and routes it in a new session
(flow/droute.tcl, make target ``$(BUILD)/8_route.odb``).

Two runs of ``make signoff`` on fresh clones of commit 1d1871c, each with an
empty build folder and 8 threads a stage: run clean_v3 started at 16:35 UTC,
run clean_v4 at 17:19 UTC, so that their detailed routes (22.6 GB each) did
not overlap. Both were stopped before their end, after the block sign-off of run
clean_v3 failed (below); run clean_v4 then built its kit-ECO views with
``make eco_views`` in the same build folder.

Result: the two runs repeat each other byte for byte
------------------------------------------------------

=====================================  ===========================
file                                   clean_v3 against clean_v4
=====================================  ===========================
6_cts.odb                              identical
7_groute.odb                           differs in its bytes; every
                                       log line of the stage the same
8_route.odb (detailed route)           identical
fix_clock/8_route.odb                  identical
fix/8_route.odb                        identical
9_final.odb, final/wcp_final.odb       identical
final/wcp_final.v, wcp_final.def       identical
views/wcp_slow.lib, wcp_fast.lib,      identical
wcp.lef (block)
kit_cells/8_route.odb,                 identical
kit_eco/8_route.odb
kit_eco/final/wcp_eco.odb              identical
kit-ECO views wcp.lef, wcp_slow.lib,   identical
wcp_fast.lib, wcp_eco.v
kit-ECO SPEF                           identical but for its date line
block and kit-ECO GDS                  bytes differ (dates in the
                                       library header); KLayout's
                                       layout compare finds the same
                                       cells and shapes
=====================================  ===========================

The detailed route's log is the same line for line in both runs apart from
run times (11,681 violations at 60% of the first iteration, 0 after the 25th,
804,424 vias, 837,781 um), and so are the logs of the two repair rounds
after routing, each with its DRT-1231 stops. As in the probe of run clean_v2,
the global-routed database is written in a different byte order in each
run, and a detailed route that reads it gives the same result.

So two clean runs of commit 1d1871c built the same ECO views, which is
what [[rebuilt]] compares. The kit-ECO views of run clean_v4 were built by
``make eco_views`` in its build folder: its ``make signoff`` had been
stopped during the kit ECO's first route session, to free cores for run
hold_v1, and that route ran again from its written database.

Stage times (clean_v3, 8 threads, clean_v4 beside it from 17:19)
-----------------------------------------------------------------

==========================================  ===========================
stage                                       time
==========================================  ===========================
synthesis to placement                      9 min (placement 434 s)
clock tree                                  186 s
route: global route and repair              1,293 s, 3.2 GB peak
detailed route, own session                 2,074 s, 22.6 GB peak
                                            (clean_v4: 1,862 s)
repair after routing, clock round           30 min, 3 route sessions
repair after routing, second round          22 min, 2 route sessions
final stage and GDS                         214 s
==========================================  ===========================

The route stage and detailed route together took 3,367 s, against 4,189 s in
run clean_v2 and 3,539 s in run clean_v1, and the peak fell from 25.0 to
22.6 GB.

Block sign-off of run clean_v3: hold at FF missed
-------------------------------------------------

``signoff run signoff/wcp.toml --record`` in run clean_v3: SIGNOFF FAIL, 27
passed, failed only slack:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 528 s
     fail hold/func/FF: -0.004488 ns (at least 0), u_drain.buffer_read_entry[4]$_DFFE_PP_/QN
       to u_line_buffer.u_data_0.u_macro/raddr_in[4]; 2 of 33424 endpoints miss, by 0.004576 ns in all
     fail hold/shift/FF: (the same path)

Setup was +16.4 ps at SS, power 89.18 mW, wire 837,535 um, cell area
10,978.1 um2. Every own step of the block passed (scan shift, SLVT share,
clock slew, check_final, floorplan check, four-state simulation). The run
was stopped after its kit-ECO views were built, because a block that fails
hold makes its ECO sign-off moot.

The final stage's own report gave the same miss (fast hold WNS -4.5 ps). A
timing session on the final database and its SPEF (fast corner, propagated
clocks) showed where it comes from:

* The four read pins of ``u_line_buffer.u_data_0`` are the worst hold
  endpoints: raddr_in[4] -4.5 ps, ren_in -0.1 ps, raddr_in[3] +0.2 ps,
  raddr_in[2] +3.0 ps; the next endpoint is +8.4 ps.
* The macro's read clock reaches rclk at 293.5 ps through
  ``clock_repeater_1216880`` and ``clock_repeater_316911``; the launching
  register's clock arrives at 243.5 ps.
* ``clock_repeater_316911`` was added by the second repair round (its log
  names repeater 3 of that round's clock repair). That round repairs the
  tree's slew and then hold in one session, on the SPEF of its input: the
  new repeaters' wires are estimates there, and its hold repair ended at
  +10.0 ps against the 10 ps margin. Routed and extracted, the macro's clock
  arrives later than that estimate, and the margin is gone.

Runs clean_v1 and clean_v2 had +3.6 ps there; the route split moved the
routed result, and with it this thin margin.

Fix, in commit f2ce5a7: a third round of the repair after routing
(``fix_hold``) extracts the second round's routed database and repairs hold
alone, on parasitics of routed wires, with the same 10 ps margin; the final
stage and the kit ECO start from its routed database. Run hold_v1 (below)
runs it.

Probe: pin access at the DRT-1231 stop
--------------------------------------

In each run, DRT-1231 stops two route sessions of the clock round, one of
the second round and two of the kit ECO, which then run again, at about 7
minutes a stop. On a routed database
with one unrelated net's wire destroyed, ``pin_access`` (4 threads) left no
pin of a standard cell without a preferred access point, and the scan input
at which the router stops, ``u_arbiter.l1_line[21]`` SI, kept its access
point on M2. The stop therefore comes from inside ``detailed_route``, not from
a pin that pin access could not reach. Its cause is still not found.

Run hold_v1: the third repair round
-----------------------------------

``make signoff`` of commit f2ce5a7 in a copy of run clean_v3's build folder
(copied after run clean_v3 was stopped), 8 threads, from 19:53 UTC. The
content stamps of every stage up to the second repair round matched, so it
began with the new round: extraction of the second round's routed database
(41 s), the hold repair (112 s), and two route sessions (419 s, stopped by
DRT-1231 at ``u_arbiter.l1_line[21]`` SI, and 674 s), then the final stage
(194 s). The hold repair found 57 endpoints under its 10 ps margin at -4.5 ps
worst and inserted 58 HB4xp67 cells (116 nets routed again, 0 router
violations after the route).

==============================  ==============  ==============  ==============
figure                          clean_v1        clean_v3        hold_v1
==============================  ==============  ==============  ==============
final stage: hold WNS SS / FF   n/a             +8.3 / -4.5 ps  +15.6 / +10.0
setup WNS SS / TT / FF          +17.3 / +216.1  +16.4 / n/a     +16.4 / +214.2
                                / +298.9 ps     / n/a           / +298.0 ps
hold WNS SS / TT / FF           +12.9 / +18.9   n/a / n/a       +15.6 / +18.9
                                / +3.6 ps       / -4.5 ps       / +10.0 ps
mean clk arrival SS / TT / FF   370.3 / 292.2   n/a             390.9 / 308.8
                                / 251.3 ps                      / 265.9 ps
mean hclk arrival SS            80.4 ps         n/a             80.4 ps
clock skew                      86.8 ps         n/a             86.9 ps
port registers, worst off mean  39.9 ps         n/a             39.4 ps
clock pin slew at TT            43.9 ps         n/a             44.2 ps
static IR drop, worse rail      2.17%           n/a             2.17%
power at the workload           89.2 mW         89.2 mW         89.2 mW
placed cells                    64,464          n/a             64,519
hold cells (HB1 to HB4)         n/a             n/a             6,159
cell area                       10,977.9 um2    10,978.1 um2    10,984 um2
wire length                     837,477 um      837,535 um      837,673 um
==============================  ==============  ==============  ==============

Sign-off figures are ``signoff run signoff/wcp.toml --record`` (clean_v3's
items other than slack and its figures were not read into this table, as it
failed); mean arrivals are the means of the clock sinks in the command's
timing tables. The block of run hold_v1: SIGNOFF PASS, 28 passed. Its own
steps passed: scan shift (16 chains, 0 wrong bits), SLVT share 10.45%
(6,744 of 64,519 cells), clock slew (49.9 ps at SS and 47.8 ps at FF in both
modes, 0 pins over 60 ps), check_final, the floorplan and scan check, and
the four-state simulation.

The whole clock tree arrives about 20 ps later than in run clean_v1 (the
final stage's register arrivals at SS span 375.9 to 469.7 ps, against 353.5
to 447.2 ps), with the same skew; the repair rounds routed the tree's trunk
differently after the route split. The port budgets follow the mean, and
every port register stays within 39.4 ps of it.

Kit ECO of run hold_v1
~~~~~~~~~~~~~~~~~~~~~~

The kit ECO ran on that closed block in the same ``make signoff``: 3,602
banned instances replaced (7,204 cells added in round 1), and the repair
round on the raised parasitics added 3 hold cells and 69 buffers and changed
29 cells; setup at SS went from -2.9 ps after round 1 to +57.2 ps. Its own
steps passed: the raise check, eco_check (0 banned instances, 0 of 13
macros moved) with its two bad inputs, and the clock-slew check (53.0 ps at
SS and 50.2 ps at FF, 0 pins over 60 ps).

Before its sign-off started, once ``eco_views`` had passed, the three ECO
views that it built were copied into the run's checkout (views/eco) and the
[[rebuilt]] row was removed from its signoff/pending, which is the content
of the commit that follows f2ce5a7; no flow stage reads either file. The
ECO's sign-off (``signoff run signoff/wcp_eco.toml --record``) then gave
SIGNOFF PASS, 30 passed: [[rebuilt]] (the LEF equal, 0 Liberty entries
apart), [frozen] (8 of 8, no change), slack, clocks and every other item.
So [[rebuilt]] passed here on views built by the same run; that a clean
checkout rebuilds them is shown only through runs clean_v3 and clean_v4,
which matched byte for byte without the third repair round. ``make
signoff`` ended with 13 steps passed and 0 failed, after 7,536 s from the
third repair round on.

=================================  ====================  ====================
figure (raised extraction rules)   clean_v1              hold_v1
=================================  ====================  ====================
setup WNS, SS / TT / FF            +47.0 / +216.5 /      +57.2 / +214.4 /
                                   +297.4 ps             +295.1 ps
hold WNS, SS / TT / FF             +10.6 / +19.0 /       +10.5 / +18.9 /
                                   +10.2 ps              +10.4 ps
clock skew                         88.5 ps               88.1 ps
port registers, worst off mean     40.7 ps               40.0 ps
static IR drop, worse rail         2.21%                 2.21%
power at the workload              89.7 mW               89.7 mW
placed cells                       68,139                68,193
cells added / removed / resized    7,277 / 3,602 / 21    7,276 / 3,602 / 29
cells moved, nets routed again     2, 10,964             4, 10,989
=================================  ====================  ====================

After commit a7cc27b, which holds these views and the empty pending list,
``signoff run signoff/wcp.toml --release`` and ``signoff run
signoff/wcp_eco.toml --release`` ran side by side in the run's checkout,
brought to that commit, on the same build folder: SIGNOFF PASS, 29 passed
on the block, and SIGNOFF PASS, 31 passed on the ECO (rebuilt, frozen and
record among them).

Not run on this commit: a whole ``make signoff`` from a clean checkout.
