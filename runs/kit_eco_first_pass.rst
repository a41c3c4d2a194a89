Kit-update ECO on the first pass's database
===========================================

``make kit_eco`` ran end to end for the first time, on copies of the first
pass's routed and final databases (route_first_pass), with 4 threads, in a
folder of its own (``ECO_AFTER`` empty, so make took the copied databases as
they were). The third pass had no final database yet. This run tests the
stages and measures their cost. It is not the ECO of the closed block.

Round 1, banned cells
---------------------

The first pass holds 3,602 banned instances, all four-input AOI and OAI cells:

====================  =====  =============================================
cell                  count  replacement
====================  =====  =============================================
OAI22x1_ASAP7_75t_R   3,530  OA22x2_ASAP7_75t_R and INVx1_ASAP7_75t_R
AOI211x1_ASAP7_75t_R  39     AO211x2_ASAP7_75t_R and INVx1_ASAP7_75t_R
AOI22x1_ASAP7_75t_R   15     AO22x1_ASAP7_75t_R and INVx1_ASAP7_75t_R
other flavours        18     the same cells in the same flavour
====================  =====  =============================================

.. code-block:: text

   eco: 0 banned cells resized, 3602 split into two cells
   eco: 67034 cells locked during legalization
   eco: 7204 cells added, 0 changed, 3602 removed, 10720 nets to route

The detailed route needed three sessions. The first two stopped with
DRT-1231 on scan pins of flip-flops that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lookup.l2_mask\[9\]$_DFF_P_/SE does not have access point
   eco route: 797.68 s
   [ERROR DRT-1231] Pin u_link_tx.g_buffer\[0\].data\[129\]$_DFF_P_/SI does not have access point
   eco route: 1710.29 s
   detailed route violations after the ECO: 2
   eco route: 2277.54 s

Round 2, repair on the raised capacitance
-----------------------------------------

The routed result of round 1 was extracted with the raised rules (57 s) and
repaired on that SPEF, with the raised layer RC for the estimates:

.. code-block:: text

   eco_before: slow setup WNS -10.7 TNS -10.7, slow hold WNS -10.1 TNS -23.6,
               fast hold WNS -23.9 TNS -1739.8
   [INFO RSZ-0038] Inserted 99 buffers in 79 nets.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0046] Found 1950 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1582 hold buffers.
   eco: 1681 cells added, 11 changed, 0 removed, 3362 nets to route

The route stopped once with DRT-1231 (two SI pins) after 1,484 s, and the
second session routed with 2 markers in 2,155 s. The final stage, extracting
with the raised rules:

=====================  ==============  ==============================
figure                 before round 2  after round 2 (final stage)
=====================  ==============  ==============================
slow setup WNS, ps     -10.7           -91.0 (TNS -217.2)
slow hold WNS, ps      -10.1           -3.5
fast hold WNS, ps      -23.9           -10.4 (TNS -18.7)
router markers         2               2
banned instances       0               0 (ECO CHECK PASS)
macros moved           0               0 of 13
=====================  ==============  ==============================

The worst setup path runs from ``req3_data[19]`` through three HB4xp67 hold
cells that round 2 added. The last one drives 15.5 fF of routed wire with a
slew of 363 ps, and a BUFx2 before it drives 24.1 fF. Hold repair judged the
setup cost of each cell on estimated wires, while the router took long
detours to the flip-flop at the crowded west and north edges, the same
flip-flop whose SI pin had stopped the route. So on this database the round
buys hold with setup at the requester inputs, and a third round, setup
repair on the routed result, would be needed. The pass-1 database is also
the old floorplan, so these figures say little about the closed block.

The eco_check passed on the result and failed on both bad inputs
(``make eco_check_cases``). ``make eco_views`` wrote the abstract, both
timing models, the SDC of both modes, netlist, SPEF and GDS.

Sign-off of the trial
---------------------

``signoff run`` on a copy of signoff/wcp_eco.toml whose paths point at this
run (the closed database of the [frozen] table being the first pass's) gave
SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   FAIL  slack        setup/func/SS: -0.091927 ns, req3_data[19] to
                      u_req_port3.g_entry[1].entry_data[19]$_DFF_P_/D; 4 of 33426 endpoints miss
                      hold/func/FF: -0.010383 ns, u_link_tx.lnk_data[171]$_DFF_P_/QN to
                      u_packer.quarter_data[8]$_DFF_P_/SI; 2 of 33424 endpoints miss
   FAIL  electrical   slew/func/SS: 11 pins over; worst u_req_port3.g_entry[1].entry_data[13]/D 0.4076 ns
   FAIL  clocks       port_skew/func/SS/clk: 0.072927 ns; 95 of 5695 port registers over
   FAIL  ir           drop/VDD: 3.9756 %
   FAIL  drc          M7.W.2 131, M8.S.1 146, V1.S.3 83
   FAIL  routing      2 M4 spacing markers at the flit-queue RAM joints

The sign-off's slack equals the final stage's to 1 ps at both corners, so the
flow's extraction with the raised rules can be trusted for the ECO's own
repair. Its change figures, from the frozen comparison:

===================  ======
figure               value
===================  ======
cells added          8,885
cells removed        3,602
cells resized        11
cells moved          1
nets rerouted        13,990
===================  ======

The IR drop, DRC and routing misses are the first pass's grid and floorplan,
which the current scripts have changed; rebuilt and record failed because no
views of an ECO database are committed and no ECO figures are recorded.

Time
----

Round 1 took 137 s to edit and 4,786 s to route (three sessions), round 2
204 s and 3,639 s (two sessions), the final stage 233 s and the GDS 18 s, all
on 4 threads: about 2 h 25 min. Each DRT-1231 costs a whole detailed route.
