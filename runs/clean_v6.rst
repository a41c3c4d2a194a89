Power and static IR drop at the slow corner (run clean_v6)
==========================================================

The requirements give every target at SS (0.63 V, 100 C), the static IR
drop among them. Until commit 319f336 the sign-off configurations set no
power corner, so the sign-off command took power and the static drop at
the typical corner (TT, 0.70 V, 25 C), and the 2.17% of runs clean_v1 to
clean_v5 was 15.2 mV of 0.70 V. The locked limits now set ``[power] corner
= "SS"``, and signoff/wcp.limits.toml is that file, copied in unchanged.
Neither signoff/wcp.toml nor signoff/wcp_eco.toml sets a corner, so the
block and the ECO are both judged at SS.

Run clean_v6: a fresh clone of commit 319f336 (flow files as in commit
771c29b), with a new, empty build folder under /var/cache, and ``make
signoff`` on 8 threads from 13:36 UTC on 26 December. This machine is
slower than the one of run clean_v5 (below).

Before the run, cell power on the placed database of this run was read at
TT and at SS with the same propagated activity (``report_power`` on the two
corners, a probe outside the flow): the cells took 63.7 mW at TT and
53.5 mW at SS. At the lower supply the cells' current then falls by about
7%, while the macros' power, fixed by their typical view and the stated
figures, draws 11% more current. The drop at SS was therefore expected
within 10% of the typical figure, and inside 3%, so the grid was left as
it is.

Result
------

``make signoff`` passed all 13 of its steps (``make rc=0``), 5 h 12 min in
all (13:36 to 18:48 UTC).

* Block: ``signoff run signoff/wcp.toml --record``: SIGNOFF PASS, 28
  passed. Every figure but power equals run clean_v5's (setup +16.4 ps
  at SS, hold +10.0 ps at FF, 837,673 um of wire, 64,519 placed cells).
* Kit ECO: ``signoff run signoff/wcp_eco.toml --record``: SIGNOFF PASS,
  30 passed. [[rebuilt]] passed 3 of 3 against the views committed in
  views/eco. Every figure but power equals run clean_v5's (setup +57.2 ps
  at SS, hold +10.4 ps at FF, 846,513 um of wire, 68,193 placed cells).
* Own steps: scan shift (16 chains, 0 wrong bits), SLVT share (10.453%),
  clock slew (block 49.9 / 47.8 ps, ECO 53.0 / 50.2 ps at SS / FF, 0 pins
  over 60 ps), check_final, the floorplan and scan check, the four-state
  simulation, the raise check, eco_check (0 banned instances, 0 of 13
  macros moved) and its two bad inputs all passed.
* ``signoff run signoff/wcp.toml --release`` on the block, in a clone of
  commit 620aa6f (this run's runs/signoff.csv rows of the block) on the
  run's build folder, from 17:25 to 18:15 UTC, beside the ECO steps:
  SIGNOFF PASS, 29 passed, its figures line equal to the ``--record``
  run's.
* ``signoff run signoff/wcp_eco.toml --release`` on the ECO, in a clone of
  commit 5e59dfb (documents changed since 620aa6f, no flow input) on the
  same build folder, from 20:33 to 21:19 UTC: SIGNOFF PASS, 31 passed, with
  [[rebuilt]] 3 of 3 and its figures line equal to the ``--record`` run's
  (setup +57.2 ps, hold +10.4 ps, 86.754 mW).

Power and static drop at SS, with the typical figures of run clean_v5 (by
every other figure the same layouts) beside them. Both rest on the macros'
typical-only views (their clock-pin power and leakage from the one Liberty
view, and the stated 1.2 and 2.5 mW), so they are estimates:

===============================  ================  ================
figure                           clean_v5 (TT)     clean_v6 (SS)
===============================  ================  ================
block power at the workload      89.2 mW           86.3 mW
of it in the macros              60.8 mW           60.8 mW
block static drop, VSS           2.17%, 15.2 mV    2.46%, 15.5 mV
block static drop, VDD           1.77%             2.11%, 13.3 mV
ECO power at the workload        89.7 mW           86.8 mW
ECO static drop, worse rail      2.21%             2.50%, 15.7 mV (VSS)
ECO static drop, VDD             not recorded      2.13%, 13.4 mV
===============================  ================  ================

The sign-off log of the block's drop:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 629 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 17 pin shapes on M9
   figures: ... power_mw=86.305 ...

The macros' 60.8 mW is the same at both corners, so at 0.63 V it draws
96.5 mA, against 86.9 mA at 0.70 V. The cells draw 25.5 mW at SS
(40.5 mA). The worst point of VSS is the rail at the west end of a cell
row beside the register file ``u_line_buffer.u_data_2`` (x 59.3 um, y
114.5 um), where the macros' current is densest (the specification, Power
grid); the register files' own supply pins see about 11 mV. The 3% budget
at SS is 18.9 mV, so the closed block leaves 3.4 mV (0.54% of 0.63 V) to
the grid above its M9 straps where the top level shares the budget, and
the ECO database, the one handed off, 3.2 mV (0.50%).

Stage times (8 threads)
-----------------------

==========================================  ===========================
stage                                       time
==========================================  ===========================
synthesis to placement                      686 s (placement 532 s)
clock tree                                  219 s
route: global route and repair              1,630 s, 3.2 GB peak
detailed route, own session                 2,462 s, 22.6 GB peak
repair after routing, clock round           2,235 s, 3 route sessions
repair after routing, second round          1,720 s, 2 route sessions
repair after routing, third round (hold)    1,540 s, 2 route sessions
final stage and GDS                         282 s
block and ECO steps side by side            136 min
==========================================  ===========================

Each stage took 25% to 60% longer than in run clean_v5 (runs/clean_v5.rst)
on the same inputs, and the block reached GDS after 2 h 56 min against
2 h 20 min. DRT-1231 stopped six route sessions as in the earlier
runs, at the scan input of ``u_arbiter.l1_line[21]`` and once at the scan
enable of ``u_req_port0.g_entry[1].entry_data[248]``.

Not run
-------

No database of run clean_v5 is on this machine, so the files were not
compared byte for byte with it. The block's sign-off figures other than
power, and the ECO views compared by [[rebuilt]] with those committed in
views/eco, are the evidence that the layouts are the same.
