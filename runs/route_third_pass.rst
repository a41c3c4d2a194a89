Third pass, route: hold margin and repair bound at global route
===============================================================

The route stage ran twice on the third pass's clock-tree database
(third_pass), on 8 threads, with the port budgets read again after global
routing. Both runs start from the same global route:

.. code-block:: text

   groute_before_repair: slow setup WNS -421.5 TNS -92135.4, slow hold WNS -32.2
     TNS -7983.0, fast hold WNS -53.2 TNS -20974.0, clk arrival at slow 383.8 to
     505.3 mean 425.5 ps, slew worst 133.5 ps at clkbuf_leaf_1_clk/A, 56 pins over 60 ps

Global routing left no overflow (32.35% of the resources, 965,341 um). The
clock arrivals of 330 to 417 ps after the tree become 384 to 505 ps here, and
that shift is what the hold repair at this stage pays for.

25 ps margin, stopped by its own bound
--------------------------------------

With the 25 ps hold margin, 18,743 endpoints were under the margin. Repair
brought the fast-corner hold TNS to zero by iteration 3,000 and then kept
buffering endpoints between 0 and 25 ps, one endpoint an iteration, about 190
an hour's minute. When its buffers passed the bound (5% of the instances),
the repair raised an error and the stage ended without a database:

.. code-block:: text

     9030 |       0 |    3332 |            0 |    +3.9% |   3.429 |   0.000 | u_lookup.l3_pred_entry[2]$_SDFF_PP1_/D
   [ERROR RSZ-0060] Max buffer count reached.
   Error: route.tcl, 36 RSZ-0060
   route: 3750.77 s, 3212156 kB peak

So the buffer bound does end the repair, but as an error. The route stage now
catches RSZ-0060 alone, keeps the buffers inserted until then, and goes on.

10 ps margin
------------

At 10 ps, 3,789 endpoints were under the margin:

.. code-block:: text

   [INFO RSZ-0046] Found 3789 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 819 hold buffers.
   groute: slow setup WNS -1.2 TNS -1.2, slow hold WNS 1.5 TNS 0.0, fast setup
     WNS 314.5 TNS 0.0, fast hold WNS -7.1 TNS -27.0, clk arrival at slow 383.9 to
     503.6 mean 425.5 ps, 56 pins over 60 ps

==========================  ===============  ===============
global route, after repair  margin 25 ps     margin 10 ps
==========================  ===============  ===============
endpoints under the margin  18,743           3,789
hold buffers                3,332 (stopped)  819
area added by hold repair   3.9%             1.3%
hold repair time            about 50 min     about 20 min
result                      RSZ-0060, none   7_groute.odb
==========================  ===============  ===============

The hold that sign-off sees beyond the flow's estimate on the first pass was
on the requester inputs alone (signoff/pending), so the remaining margin is
left to a repair after routing, on extracted parasitics, which also routes
again the nets at the route's markers (``make fix``, the ECO stage).

Detailed route
--------------

The detailed route fell from 10,182 violations after iteration 0 to 74 by
iteration 7 and then stayed between 43 and 62 through iteration 61, all of
them V1 cut spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43.
   Viol/Layer          V1
   Cut Spacing         43

The stage ended after 64 iterations, 10,830 s in all (2 h 30 min of it in
detailed routing), with 43 markers and no antenna violation. Every marker in
the route's report is a V1 cut beside one of the grid's own V1 keep-out
obstructions:

.. code-block:: text

   violation type: Cut Spacing
           srcs: obstruction:  net:net5138
           bbox = (82.5480, 159.2280) - (82.5660, 159.2430) on Layer V1

The first pass, without these obstructions, ended with two M4 markers and
had 63 V1.S.3 markers in the deck instead. The keep-out bands lie above and
below each stack's V1 cuts, inside the rows, so a cell pin whose only access
points lie near a stack has nowhere to drop its V1. The keep-out moves the
V1.S.3 problem from the deck to the router rather than removing it. No
router setting was changed for them.

Extracted with the flow's rules, in the repair after routing (``make fix``),
the routed database reads:

.. code-block:: text

   eco_before: slow setup WNS -2.3 TNS -2.3, slow hold WNS -13.2 TNS -37.1,
     fast hold WNS -16.6 TNS -232.1, clk arrival at slow 369.9 to 522.2 mean
     423.4 ps, slew worst 153.0 ps at clkbuf_1_1_0_u_lookup.l3_payload_clk/A,
     61 pins over 60 ps

That repair buffered 51 nets for slew (61 buffers), repaired 106 setup
endpoints (14 cells resized), inserted 541 hold cells for 657 hold
endpoints, and destroyed the wires of the 30 signal nets at the markers, so
that 1,271 nets are routed again.

Sign-off before the repair after routing
----------------------------------------

The final stage first stopped on 55.769 um2 of rows that no cell covered, the
east strip under the grid's placement blockage, which kept fill out as well.
The final stage now removes the blockage before fill. The routed database
then went through the final stage and GDS without the repair after routing,
in a folder of its own, and through ``signoff run`` on a copy of
signoff/wcp.toml pointing there (name ``wcp_nofix``, 4 threads):

.. code-block:: text

   SIGNOFF FAIL wcp_nofix (not signed off): 22 passed; failed: ir, record;
     open: routing, drc, slack, clocks, electrical
   fail setup/func/SS: -0.00234 ns, u_lookup.l3_same_previous$_DFF_P_/QN to
     u_lookup.l3_write_onehot[24]$_SDFF_PN0_/D; 1 of 33426 endpoints miss
   fail hold/func/FF: -0.016865 ns, req3_data[406] to
     u_req_port3.g_entry[0].entry_data[406]$_DFF_P_/D; 71 of 33424 endpoints miss
   fail port_skew/func/SS/clk: 0.083252 ns, u_lookup.buffer_write_data[174]$_DFF_P_/CLK;
     2 of 5695 port registers over
   fail rule/V1.S.3: 17 of 'Min. corner-to-corner spacing between two V1 instances'
   fail rules/Cut_Spacing/V1: 43 ... and obstruction
   fail pending/*: nothing fails under the pending row wcp:ir: remove the row

=========================  ====================  ====================
figure                     first pass sign-off   third pass sign-off
=========================  ====================  ====================
setup WNS at SS, ps        +24.0                 -2.3 (1 endpoint)
hold WNS at SS / FF, ps    -13.0 / -23.7         -13.3 / -16.9
hold endpoints at FF       335                   71
port registers over skew   46                    2
pins over Liberty slew     80                    6
static IR drop             3.86% (VDD)           2.35% (worse rail)
deck markers judged        338 in three rules    17, V1.S.3 only
router markers             2                     43
placed cells               70,636                64,101
power at the workload      88.6 mW               88.7 mW
=========================  ====================  ====================

The ir check failed only because the pending list still named the old drop,
and record because this copy has no recorded figures. The grid's redesign
shows here: the drop is within 3% on both rails and M7.W.2 and M8.S.1 are
gone, while its V1 keep-out leaves 17 deck markers and 43 router markers.

The repair after routing
------------------------

The first ``make fix`` met DRT-1231 in each of its three route sessions
(404, 730 and 555 s), two new scan pins in the first two and one in the
third, and stopped. A second ``make fix`` continued from the database that
the third session had written back. Its first session passed iteration 0 and
was at iteration 16 with 44 markers when this record was written, the same
V1 markers at the keep-out, so its route will run through the stubborn-tile
iterations as the stage's did. Its result and a sign-off of it are not part
of this record.
