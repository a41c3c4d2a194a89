Clock-tree slew repair after routing (run fix_v2)
==================================================

The own clock-slew check failed on fix_v1 with 87 tree pins over 60 ps at
SS and 38 at FF, worst 154.2 ps. Run ``fix_v2`` is the repair after routing
of the same routed database (the third pass, 8 threads) with the clock
repair added, followed by the final stage and sign-off.

Diagnosis
---------

A script read every tree net with a pin over 60 ps on fix_v1's final
database and its parasitics: the driver, its own output slew, the loads'
distance and the routed wire by layer.

.. code-block:: text

   NET clknet_0_u_lookup.l3_payload_clk drv BUFx24 dslew=18.6 fanout=2 hpwl=74.5 far=39.8
       worst clkbuf_1_1_0_u_lookup.l3_payload_clk/A 154.2
       routed: M5 145.0 um, M6 10.3 um, M4 3.8 um; 3,321 ohm in the SPEF
   NET clknet_0_clk drv BUFx24 dslew=20.4 fanout=2 hpwl=49.2 far=24.9
       worst clkbuf_1_1__f_clk/A 91.9; routed 109 um, 29 um of it on M3
   NET clknet_leaf_10_clk drv BUFx12 dslew=41.9 fanout=6 hpwl=127.3 far=111.7
       worst u_flit_queue.u_bank1_half1.u_clock_gate.u_icg/CLK 128.3
   NET clknet_2_1_0_u_arbiter.l1_clk drv BUFx12 dslew=45.4 fanout=16 hpwl=53.4 far=45.7
       worst clkbuf_leaf_31_u_arbiter.l1_clk/A 72.6
   NET u_req_port2.g_entry[0].entry_clk drv ICGx1 dslew=64.4 fanout=1

Three causes stood out. The tree's upper nets are routed two to three
times their placed length: the root of the L3 gate's subtree sits in the
channel between the line buffer's macro columns, whose obstructions cover
M1 to M4, and its wire to a load 40 um away runs 160 um, mostly on M5.
The driver's own slew is about 20 ps there, so the slew comes from the
wire. Second, BUFx12 leaf drivers with 14 to 16 buffer loads over 50 um
give 64 to 76 ps at the far loads, and ICGx1 gates that drive a root buffer
give 62 to 64 ps at their own output. Third, the macro clock gates (ICGx5)
give 60 to 64 ps at the 25 fF clock pins of the line buffer and flit queue
macros, and two flit-queue gates hang on a leaf net 64 and 112 um away.
The tree builder estimates clock wires at their placed length, so none of
this shows before routing. The global-route estimate of the third pass
already showed 56 pins over 60 ps.

Fix
---

flow/clock_repair.tcl runs in the repair after routing, on the extracted
parasitics. Each tree driver of a pin over 50 ps at SS is sized up (BUFx12
to BUFx24, each ICG to the next drive, ICGx5 to ICGx8DC). The slews are read
again on the same parasitics, and a net still over 50 ps gets a BUFx24
repeater halfway to the middle of each group of loads beyond 12 um,
grouped by direction from the driver, so that every branch of the net gets
one. The target lies 10 ps under the limit to leave room for the kit
update's raised capacitance.

The repair after routing now runs in two ECO rounds. The first
(``fix_clock``) moves port registers and repairs the tree, is routed, and is
extracted again. The second (``fix``) repairs the tree again, then slew,
setup and hold, on the new tree's parasitics. A repeater's own wires are not
in the parasitics of the round that inserts it, which is why the repairs
that depend on clock arrival wait for the second round.

.. code-block:: text

   fix_clock: clock repair: 53 tree nets over 50.0 ps at the slow corner
   fix_clock: clock repair: 41 drivers sized up, 20 tree nets still over the target
   fix_clock: clock repair: 41 drivers sized up, 40 repeaters
   fix_clock, extracted: func slow: 22042 pins, worst 60.5 ps, 1 over 60 ps
   fix: clock repair: 2 tree nets over 50.0 ps at the slow corner
   fix: clock repair: 0 drivers sized up, 3 repeaters
   fix: 311 cells added (248 hold cells), 22 changed
   final: slow setup WNS 20.9, slow hold WNS 12.1, fast hold WNS 5.5,
     clk arrival at slow 371.5 to 464.7 mean 415.1 ps,
     slew worst 49.6 ps at clkbuf_0_u_lookup.u_cam.g_entry[11].row_clk/A, 0 pins over 60 ps

The first round's route met DRT-1231 in three sessions (431, 430 and 540 s)
and routed in the fourth (905 s); the second round's in one (531 s) and
routed in the second (803 s). The pins are scan inputs of flip-flops that the
ECO did not touch, and two of them (u_arbiter.l1_line[21] SI and
u_lookup.u_read_queue.g_slot[7].row_line[3] SI) stop every ECO route on
this database. The cause is not found.

Results
-------

``signoff run signoff/wcp.toml --record`` on fix_v2 gave SIGNOFF PASS with
28 passed (2,211 s). The project's own block checks pass on it: clock slew
(worst 49.6 ps at SS, 47.9 ps at FF, 0 pins over 60 ps in either mode),
scan shift (16 chains, 0 wrong bits), SLVT share 10.45%, and the floorplan
and scan check of the final database.

==================================  =================  =================
figure                              fix_v1             fix_v2
==================================  =================  =================
tree pins over 60 ps, SS / FF       87 / 38            0 / 0
worst tree pin slew, SS (own)       154.2 ps           49.6 ps
worst clock pin slew, TT (signoff)  44.2 ps            44.7 ps
clk register arrival at SS (flow)   369.3 to 519.9 ps  371.5 to 464.7 ps
mean clk arrival, SS / TT / FF      393.0 / 313.7 /    387.3 / 305.7 /
                                    271.5 ps           263.1 ps
clock skew (sign-off)               139 ps             86 ps
port registers, worst off mean      45.1 ps            40.0 ps
setup WNS at SS                     +7.7 ps            +20.9 ps
hold WNS at SS / FF                 +13.5 / +8.8 ps    +12.1 / +5.5 ps
static IR drop, worse rail          2.35%              2.17%
placed cells                        64,703             64,452
power at the workload               88.7 mW            89.2 mW
==================================  =================  =================

Timing rows are sign-off's unless marked. The clock repair added 43
repeaters and sized up 41 cells, and the second round's hold repair put in
248 hold cells for the arrivals that the tree's changes moved. The spread
of register arrivals fell by 57 ps, so the skew that sign-off reports fell
from 139 to 86 ps.

Still open: DRT-1231 costs the two rounds four extra route sessions (about
30 minutes); the tree builder's tree is kept, with its detours, and the
repair works on its result.
