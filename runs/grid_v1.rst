Grid V1 against signal and cell V1
==================================

The third pass ended its route with 43 router markers and its sign-off with
17 V1.S.3 deck markers, all beside the supply stacks. Both had a cause of
their own, and both were fixed in the repair after routing (``make fix``) and
the final stage of the same database.

Router markers
--------------

Every router marker was a V1 of an XOR2x2 pin 15 nm from one of the grid's
V1 keep-out obstructions:

.. code-block:: text

   violation type: Cut Spacing
           srcs: obstruction:  net:net5138
           bbox = (82.5480, 159.2280) - (82.5660, 159.2430) on Layer V1

The obstruction stood 18 nm off the stack's cut and was 30 nm tall. The
router keeps its own 18 nm (V1 SPACING in the technology LEF) from an
obstruction as from a cut, so its cuts had to stand 66 nm from the stack,
where the deck asks for 30. The XOR2x2's access points lie 63 nm from the
rail's stack cut, so the router could never clear them. The keep-out is
now a 12 nm band along the stack's top and bottom edge, 12 nm longer than
the via at each end (flow/grid_v1.tcl); with the router's 18 nm that is
the deck's 30. The grid stage draws the new bands, and the repair after
routing replaces the bands of a routed database with them.

Deck markers
------------

A V1.S.3 run of the deck's rule on the third pass's GDS (klayout, for
diagnosis only) put every pair between a stack cut and a V1 inside
SDFHx1_ASAP7_75t_L, 27.1 to 28.8 nm apart:

.. code-block:: text

   MARK 24.714 137.706 d=27.1nm
      V1 24.716 137.691 24.734 137.709 in VIA_via1_2_1200_18_1_4_114_114
      V1 24.696 137.736 24.714 137.754 in SDFHx1_ASAP7_75t_L

The flip-flop's SE pin is an M2 strap 36 nm from the cell's lower edge, with
a V1 at each end (x 0.216 and 1.206 um). Where a flip-flop lands with one of
them within 30 nm of a stack cut on its rail, the rule fails, and neither the
placer nor the router looks at it. The final stage now reads the V1 of every
cell from the kit's cell layouts (flow/cell_v1.py, into the build folder),
and removes each stack cut that stands within 30 nm corner to corner of a
cell's V1, splitting the stack's via into single cuts. The test is looser
than the deck's, which exempts a cut with an M2 end cap, so it removes more
cuts than the deck would flag.

The same SE pins are the ones that stop an ECO's detailed route with
DRT-1231. The repair after routing met it three times again in this run
(374, 442 and 507 s sessions, two SE and one SI pin each time on flip-flops
that the ECO did not touch) and routed in its fourth session. The cause is
not found, and the route's retry (now up to eight sessions) stands in.

Results
-------

Repair after routing with the new bands, then the final stage (third pass,
run ``fix_v1``, 8 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   detailed route violations after the ECO: 0
   eco route: 869.55 s, 12090264 kB peak
   grid V1 trim: 751 stack cuts removed from 700 vias, 0 vias left without a cut
   final: slow setup WNS 7.7 TNS 0.0, slow hold WNS 13.5 TNS 0.0, fast setup WNS 304.5
     TNS 0.0, fast hold WNS 8.7 TNS 0.0, clk arrival at slow 369.3 to 519.9 mean 421.0 ps,
     slew worst 154.2 ps at clkbuf_1_1_0_u_lookup.l3_payload_clk/A, 62 pins over 60 ps

==========================  ===================  ==================
figure                      before (third pass)  after (``fix_v1``)
==========================  ===================  ==================
router markers              43 V1 cut spacing    0
stack V1 cuts               42,032               41,281
==========================  ===================  ==================

The stages up to the route of this database ran with the earlier bands;
their stamps were renewed by hand after flow/pdn.tcl changed, so the route
itself was not run again with the new bands. A rebuild from a clean
checkout draws the new bands from the grid stage on.
