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

The first pass, on the earlier grid, ended with two M4 markers. The grid has
changed around every supply stack since then: each stack's V1 cuts now have
V1 keep-out bands above and below them (against V1.S.3), and every twentieth
rail carries an M8 strap. The stubborn-tile iterations took up to 24 minutes
each. The markers' shapes are in the route's DRC report once the stage ends;
the grid's V1 keep-out is the first suspect, and no router setting was
changed for them.

Not done
--------

The stage had not ended when this record was written; the repair after
routing, the final stage and sign-off of this pass have not run.
