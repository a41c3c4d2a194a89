A whole make signoff of commit 771c29b from a clean checkout (run clean_v5)
===========================================================================

Runs clean_v3 and clean_v4 (runs/clean_v3.rst) showed that two clean runs
repeat each other byte for byte up to the second repair round after
routing and through the kit ECO. Run hold_v1 then added the third repair
round (commit f2ce5a7) in a copy of run clean_v3's build folder, and its
ECO views were committed (commit a7cc27b). What was still missing was one
whole ``make signoff`` of the current commit from a clean checkout, with
[[rebuilt]] comparing the rebuilt ECO views with the committed ones.

Run clean_v5: a fresh clone of commit 771c29b, with a new, empty build
folder under /var/cache, and ``make signoff`` on 8 threads from 23:18 UTC
on 25 December. Nothing else of size ran beside it. Two probes of run
hold_v1's final database (runs/hold_cells.rst, 2 threads, a few minutes)
ran during its placement.

Result
------

``make signoff`` passed all 13 of its steps (``make rc=0``), 3 h 54 min
in all (23:18 to 03:12 UTC).

* Block: ``signoff run signoff/wcp.toml --record``: SIGNOFF PASS, 28
  passed. Its log matches run hold_v1's line for line, apart from run
  times and the order in which items finish, and runs/signoff.csv was
  written unchanged.
* Kit ECO: ``signoff run signoff/wcp_eco.toml --record``: SIGNOFF PASS,
  30 passed, its log again the same as run hold_v1's. [[rebuilt]] passed 3 of 3 items, this time against the views
  committed in views/eco, which this run did not write. Those views came
  from run hold_v1.
* Own steps: scan shift, SLVT share, clock slew (block and ECO),
  check_final, the floorplan and scan check, the four-state simulation,
  the raise check, eco_check and its two bad inputs all passed.

Files compared with run hold_v1 (``cmp``, byte for byte):

=======================================  ===============================
file                                     clean_v5 against hold_v1
=======================================  ===============================
2_floorplan, 3_pdn, 4_scan, 6_cts .odb   identical
5_place.odb, 7_groute.odb                bytes differ (written in another
                                         order, as in runs clean_v3 and
                                         clean_v4)
8_route.odb (detailed route)             identical
fix_clock, fix and fix_hold 8_route.odb  identical
9_final.odb, final/wcp_final.odb,        identical
wcp_final.v
block views: wcp.lef, wcp_slow.lib,      identical
wcp_fast.lib, wcp_func.sdc,
wcp_shift.sdc
kit_cells and kit_eco 8_route.odb,       identical
kit_eco 9_final.odb, wcp_eco.odb,
wcp_eco.v, wcp_eco.def
kit-ECO views wcp.lef, wcp_slow.lib,     identical, and equal to the
wcp_fast.lib                             files in views/eco
block and kit-ECO SPEF                   identical apart from the date
                                         line
block and kit-ECO GDS                    bytes differ (dates in the
                                         library header); KLayout's
                                         layout compare finds them the
                                         same
runs/eco.png, runs/final.png drawn       identical to the committed
again by scripts/layout_picture.py       pictures
=======================================  ===============================

So the README's figures, which came from run hold_v1, are the figures of a
clean ``make signoff`` of commit 771c29b.

Stage times (8 threads)
-----------------------

==========================================  ===========================
stage                                       time
==========================================  ===========================
synthesis to placement                      514 s (placement 400 s)
clock tree                                  176 s
route: global route and repair              1,018 s, 3.2 GB peak
detailed route, own session                 1,728 s, 22.6 GB peak
repair after routing, clock round           1,685 s, 3 route sessions
repair after routing, second round          1,415 s, 2 route sessions
repair after routing, third round (hold)    1,276 s, 2 route sessions
final stage and GDS                         205 s
block and ECO steps side by side            94 min (kit ECO and its views
                                            inside)
==========================================  ===========================

The block took 2 h 20 min from the clean checkout to GDS. DRT-1231 stopped
six route sessions, as in the earlier runs: two in the clock round, one in
each of the other two repair rounds and one in each of the kit ECO's two
rounds. Five stopped at the scan input of ``u_arbiter.l1_line[21]`` and one
at the scan enable of ``u_req_port0.g_entry[1].entry_data[248]``. Each
stop costs about 7 minutes, and the next session routed the design. The
detailed route took 1,728 s, against 2,074 s in run clean_v3, which had
run clean_v4 beside it. The aim of about three hours for ``make signoff``
is not met.

Release bars
------------

In run clean_v5's checkout, brought to commit 50e4712 (which adds only the
hold-cell probe and notes to 771c29b), ``signoff run signoff/wcp.toml
--release`` and ``signoff run signoff/wcp_eco.toml --release`` ran side by
side on the run's build folder, from 03:13 to 03:51 UTC:

.. code-block:: text

   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wcp_eco: 31 passed; not applicable: antenna, levels, faults

The checkout had no change beside the commit (``git status`` empty). Their
figures lines equal those of the ``--record`` runs above.
