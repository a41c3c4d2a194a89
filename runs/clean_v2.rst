make signoff again on the release commit (run clean_v2)
=======================================================

``make signoff`` ran on a fresh clone of commit ada3ff7 (release 1.0) with an
empty build folder, 8 threads a stage, from synthesis to both sign-offs in
one command. It checks whether a clean checkout of the release reproduces
the figures of run clean_v1 (runs/clean_v1.rst), whose ECO steps had been run
again in the same build folder after two fixes.

Result: the block reproduces. Every block step passes, ``signoff run
signoff/wcp.toml`` gives SIGNOFF PASS (28 passed) and ``--release`` gives
SIGNOFF PASS (29 passed), with every figure within 0.5 ps or 0.1% of run
clean_v1. The kit ECO's steps all pass, and its sign-off passes every item
but one: [[rebuilt]] fails, because the ECO views that this run built differ
from the committed ones (run clean_v1's) by more than the 1% that the
command allows on some arcs. That item now stands in signoff/pending.

Stage times
-----------

==========================================  ===========================
stage                                       time
==========================================  ===========================
synthesis to placement                      11 min (placement 524 s)
clock tree                                  272 s
route (global route, repair, detail)        4,189 s, 25.0 GB peak
repair after routing, clock round           34 min, 3 route sessions
repair after routing, second round          25 min, 2 route sessions
final stage, GDS and views                  8 min
block's sign-off steps                      41 min (the command 34 min)
kit ECO and its views                       61 min, 4 route sessions
ECO's checks and sign-off command           38 min
whole ``make signoff``                      4 h 12 min (15,141 s)
==========================================  ===========================

During about 40 minutes of the route stage, two probes of DRT-1231 (below)
ran beside it with 4 threads each, so this route stage took longer than run
clean_v1's (3,539 s). Every ECO route session stopped once with DRT-1231, as
in run clean_v1: the first of the clock round at the scan enable of
``u_req_port0.g_entry[1].entry_data[248]``, every other at the scan input of
``u_arbiter.l1_line[21]``.

Block
-----

``signoff run signoff/wcp.toml --record``: SIGNOFF PASS, 28 passed. The
block's own steps passed: clock slew (worst 49.9 ps at SS and 48.0 ps at FF,
0 pins over 60 ps in either mode), scan shift (16 chains, 0 wrong bits),
SLVT share 10.46%, check_final, the floorplan and scan check, and the
four-state simulation. ``signoff run signoff/wcp.toml --release`` on the same
database: SIGNOFF PASS, 29 passed.

=================================  ====================  ====================
figure                             clean_v1              clean_v2
=================================  ====================  ====================
setup WNS, SS / TT / FF            +17.3 / +216.1 /      +16.9 / +217.6 /
                                   +298.9 ps             +299.7 ps
hold WNS, SS / TT / FF             +12.9 / +18.9 /       +13.0 / +18.9 /
                                   +3.6 ps               +3.6 ps
mean clk arrival, SS / TT / FF     370.3 / 292.2 /       370.6 / 292.4 /
                                   251.3 ps              251.5 ps
mean hclk arrival, SS              80.4 ps               80.4 ps
clock skew                         86.8 ps               86.0 ps
port registers, worst off mean     39.9 ps               38.9 ps
clock pin slew at TT (sign-off)    43.9 ps               43.9 ps
static IR drop, worse rail         2.17%                 2.17%
power at the workload              89.2 mW               89.2 mW
placed cells                       64,464                64,447
cell area                          10,977.9 um2          10,976.1 um2
wire length                        837,477 um            837,465 um
router violations                  0                     0
deck markers in stock classes      58,603                58,608
=================================  ====================  ====================

Where the two runs part
-----------------------

The logs of synthesis, floorplan, grid, scan, placement and clock tree are
the same line for line in both runs, apart from run times. The route stage's
log is the same through global route, the port budgets and the repair on
global-route parasitics. Its detailed route parts in its first iteration:
at 60% of it the router counted 11,671 violations in this run and 11,677 in
run clean_v1, and both ended with 0 after the same number of iterations,
with 804,352 and 804,422 vias. The routed databases differ from there, and
every later figure moves a little. The same stage inputs, the same build
and the same thread count gave two results, so the detailed router is not
repeatable from run to run here. Whether the other jobs on the machine
during this route caused it is not known; run clean_v1's route had none of
this run's probes beside it.

Kit-update ECO
--------------

The ECO's own steps passed: the raise check, the kit ECO and its views, the
check for banned cells and moved macros (0 banned instances, 0 of 13
macros moved) with its two bad inputs, and the clock-slew check (54.2 ps at
SS and 51.0 ps at FF, 0 pins over 60 ps). ``signoff run
signoff/wcp_eco.toml --record`` failed on one item, with the committed views
of run clean_v1:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 3 s
     fail views/eco/wcp_fast.lib: 87 entries differ from build/wcp/kit_eco/views/wcp_fast.lib:
       wcp/lnk_ready/timing/rise_constraint/values (102.30634 against 104.46061), ...
     fail views/eco/wcp_slow.lib: 329 entries differ from build/wcp/kit_eco/views/wcp_slow.lib:
       wcp/bus/lnk_data[219]/timing/cell_rise/values (619.65369 against 609.87610), ...
   SIGNOFF FAIL wcp_eco (not signed off): 29 passed; failed: rebuilt;
     not applicable: antenna, levels, faults, record

The abstract LEF was the same byte for byte. Every other item passed,
[frozen] among them (8 of 8).

=================================  ====================  ====================
figure (raised extraction rules)   clean_v1              clean_v2
=================================  ====================  ====================
setup WNS, SS / TT / FF            +47.0 / +216.5 /      +29.2 / +216.4 /
                                   +297.4 ps             +298.0 ps
hold WNS, SS / TT / FF             +10.6 / +19.0 /       +9.7 / +19.0 /
                                   +10.2 ps              +10.1 ps
clock skew                         88.5 ps               88.0 ps
port registers, worst off mean     40.7 ps               39.6 ps
power at the workload              89.7 mW               89.7 mW
placed cells                       68,139                68,121
cells added / resized              7,277 / 21            7,276 / 19
=================================  ====================  ====================

The ECO's setup at SS moved most (+47.0 to +29.2 ps): its repair round
starts from a slightly different routed database and ends on another path.

The committed views stay those of run clean_v1, whose ECO database the
README's figures describe. Committing this run's views instead would only
move the miss to the next clean run while the router is not repeatable.
``signoff run signoff/wcp_eco.toml --only lock,rebuilt`` in this run's build
folder with the new pending row reads OPEN on rebuilt.

Probe: detailed route in a session of its own
---------------------------------------------

After this run, three sessions each read a global-routed database and ran
only ``detailed_route`` at 7 threads, two at the same time from this run's
7_groute.odb and one, started about 25 minutes later beside them, from run
clean_v1's. All three counted 11,681 violations at 60% of the first
iteration, where the two route stages, each running the detailed route in
the session of global route and repair, counted 11,671 and 11,677. The two
sessions from one database gave the same counts through every iteration
that both finished (eight). In the ninth the kernel's out-of-memory killer
ended the second (21.0 GB, with the first at 21.8 GB beside it); the first
ended with 0 violations after 24 iterations. The third was stopped after
its first iteration. The about 250 kB by which the two runs'
7_groute.odb differ (instances, placement, net connections, guides in their
order and preferred access points are the same) did not change the first
iteration's count. So, as far as seen, the router repeated itself when it
started from a written database, even beside other jobs, and did not when
it ran in the session that had just built the guides. Not seen: a whole
repeated route (the second session was ended), and the probes ran at 7
threads where the route stage runs at 8. Routing the route stage's database in a session of its own is
therefore the next attempt on the [[rebuilt]] miss. It is not in the flow
yet: it changes the routed result, and needs a whole clean run, twice, to
show.

DRT-1231
--------

Two probes on the dev build's routed database (the third pass after the
repair after routing) ran beside the route stage. Destroying the wires of
one unrelated net and routing again stopped after about 15 minutes at 4
threads with DRT-1231 on the scan input of ``u_arbiter.l1_line[21]``, so
the stop needs no ECO edit near that cell. Calling ``pin_access`` before
``detailed_route`` in the same session stopped the same way. The net on that
pin (``_09356_``) was routed by the second route session of the previous
ECO round, which ends on the pin's M2 shape through a short M2 wire and a
via up to M3. The cause inside the router is not found.

Still open
----------

- The ECO's [[rebuilt]] item fails on a clean rebuild (signoff/pending),
  because the detailed route in the route stage's own session does not
  repeat its result. Next attempt: detailed route in a session of its own
  from 7_groute.odb (probe above), then two clean runs.
- ``make signoff`` took 4 h 12 min.
- Every ECO route session stops once with DRT-1231, about 7 minutes each.
