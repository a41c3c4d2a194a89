make signoff from a clean checkout (run clean_v1)
=================================================

``make signoff`` ran on a fresh clone of commit 9d7031b with an empty build
folder, 8 threads a stage: synthesis, floorplan, grid, scan, placement,
clock tree, routing, the two rounds of the repair after routing with the
clock repair (runs/clock_slew_repair.rst), fill and final stage, GDS, the
hand-off views, and then the block's and the kit ECO's sign-off steps side
by side. Only the route stage was started by its own make target, and
``make signoff`` was started in the same build folder when it ended. It is
the first run of the flow whose every stage used the current grid V1 bands.

Stage times
-----------

==========================================  ===========================
stage                                       time
==========================================  ===========================
synthesis to placement                      10 min (placement 468 s)
clock tree                                  190 s
route (global route, repair, detail)        3,539 s, 26.4 GB peak
repair after routing, clock round           33 min, 3 route sessions
repair after routing, second round          23 min, 2 route sessions
final stage, GDS and views                  8 min
block's sign-off steps                      40 min (the command 34 min)
==========================================  ===========================

The route stage took 59 minutes against 3 hours in the third pass, whose
detailed route spent most of its time on the V1 markers of the earlier
bands (runs/grid_v1.rst). It ended with no marker, so the repair after
routing routed no net again for markers. Every ECO route session of the
run stopped once with DRT-1231 at ``u_arbiter.l1_line[21]`` SI, a scan input
that no round touched, and routed in the next session.

Block
-----

``signoff run signoff/wcp.toml --record``: SIGNOFF PASS, 28 passed. The
project's own block steps passed: clock slew (worst 49.9 ps at SS and
46.6 ps at FF, 0 pins over 60 ps in either mode), scan shift (16 chains,
0 wrong bits), SLVT share 10.46%, the floorplan and scan check on the
placed and the final database, and the four-state simulation.

=================================  ======================================
figure                             clean_v1
=================================  ======================================
setup WNS, SS / TT / FF            +17.3 / +216.1 / +298.9 ps
hold WNS, SS / TT / FF             +12.9 / +18.9 / +3.6 ps
scan shift setup at SS             +1.04 ns
mean clk arrival, SS / TT / FF     370.3 / 292.2 / 251.3 ps
mean hclk arrival, SS / TT / FF    80.4 / 63.3 / 54.4 ps
clock skew                         86.8 ps
port registers, worst off mean     39.9 ps of 62.5 (5,695 registers)
clock pin slew at TT (sign-off)    43.9 ps
static IR drop, VDD / VSS          1.77% / 2.17% (15.2 mV)
power at the workload              89.2 mW, 60.8 mW in the macros
placed cells                       64,464 (cell area 10,977.9 um2)
wire length                        837,477 um, 0 router violations
deck markers judged                0 (58,603 in stock classes)
=================================  ======================================

The flow's final stage read the same setup and fast-corner hold as sign-off
(+17.3 ps and +3.6 ps), so the route stage's hold margin of 10 ps and the
repair's setup margin stand as they were set.

Cells by class (scripts/cell_classes.tcl on the final database):

==============  ======  ========
class           cells   area um2
==============  ======  ========
logic           32,149  3,162.6
registers       15,518  5,655.9
clock tree      3,253   687.8
repair buffers  4,255   616.9
port buffers    3,151   229.7
hold cells      6,120   624.2
ties            18      0.8
taps            5,041   147.0
==============  ======  ========

The tree stage inserted 3,347 hold buffers, the global-route repair 819
and the repair after routing 257. The kit margin on the final database
(``make kit_margin``): the raised capacitance costs the CAM paths 6.5 ps
(358.4 to 351.9 ps), the packer paths 13.0 ps (104.1 to 91.0 ps) and the
block's worst path 24.4 ps (+17.3 to -7.1 ps, before the kit ECO's repair).

Kit-update ECO
--------------

The ECO's steps passed up to the sign-off command: the raise check, the kit
ECO and its views (57 min, four route sessions), the check for banned cells
and moved macros with its two bad inputs, and the clock-slew check. The
first ECO sign-off then failed on two items:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 2 s
     fail views/eco/wcp_fast.lib: 12681 entries differ from build/wcp/kit_eco/views/wcp_fast.lib
     fail views/eco/wcp_slow.lib: 12706 entries differ from build/wcp/kit_eco/views/wcp_slow.lib
   FAIL  frozen       7 of 8 items passed, 229 s
     fail clock_tree: 31 changes: clkbuf_3_0_0_u_lookup.u_read_queue.g_slot[2].row_clk
       (was BUFx12_ASAP7_75t_SL ..., is BUFx24_ASAP7_75t_SL ...)

The committed ECO views were those of the earlier ECO database (run
kit_v1), built before the clock repair existed. The tree changes came from
the kit ECO's repair round, which also ran the clock repair (9 nets over
50 ps with the raised capacitance, 6 drivers sized up, 8 repeaters), while
[frozen] holds the tree. Its worst pin before that repair was 51.3 ps at SS,
under the limit, so the clock repair was taken out of the kit ECO (commit
3cb9299). That sign-off was stopped before its timing items ended. The
ECO's steps then ran again in the same build folder (the first round kept,
the second round, final stage and views again, 27 min), its views were
committed (commit 09d0262), and the ECO sign-off ran on them:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 272 s
   SIGNOFF PASS wcp_eco: 30 passed; not applicable: antenna, levels, faults, record

With the raised rules it reads setup +47.0 ps at SS, hold +10.6 ps at SS and
+10.2 ps at FF, port registers within 40.7 ps, IR 2.21% and 89.7 mW, and
counts 7,277 cells added, 3,602 removed, 21 resized, 2 moved and 10,964 nets
routed again against the closed database (doc/eco.rst). The ECO's clock-slew
check reads 51.3 ps at SS and 49.2 ps at FF, 0 pins over 60 ps.

A whole ``make signoff`` from a clean checkout of the release commit has not
run since these two changes. They touch only the kit ECO's repair round and
the committed views, and the block's steps do not read either.

Release bars
------------

``signoff run --release`` on the same databases:

.. code-block:: text

   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcp_eco: 31 passed; not applicable: antenna, levels, faults

Still open
----------

- ``make signoff`` takes about 4 h 30 min on 8 threads against the aim of
  about three hours: the route stage 59 min, five route sessions in the
  repair after routing and four in the kit ECO, each about 7 to 15 min.
- Every ECO route session stops once with DRT-1231 on the scan input of
  ``u_arbiter.l1_line[21]``, which no round touches, and routes in the
  next session. The cause is not found.
- Hold at FF is +3.6 ps on the closed block, the thinnest margin of the
  run.
