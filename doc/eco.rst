Kit-update ECO
==============

The kit update arrives after the WCP block has closed. It bans two groups of
cells and raises wire capacitance:

- every SLVT cell with a drive below x1,
- every four-input AOI and OAI cell, in every threshold flavour,
- wire capacitance 10% higher on M1 to M3 and 6% higher on M4 to M7.

The update is taken as an ECO on the closed database. The RTL, the
constraints and the scripts that build the closed database are unchanged,
so ``make`` still rebuilds it. Only standard cells change. Every macro, pin
and the outline stay where they are, and the power grid on M8 and M9 is not
touched.

Deriving the update
-------------------

``scripts/kit_update.py`` reads the installed SS Liberty and writes into
``build/wcp/kit_update``:

================================  ==============================================
file                              content
================================  ==============================================
``banned_cells.txt``              the banned cells, each with the reason
``raised_rc.tcl``                 layer RC for the flow's estimates, capacitance
                                  raised per layer, resistance unchanged
``rcx_patterns_raised.rules``     the kit's extraction rules with the coupling
                                  and fringe capacitance of M1 to M7 raised
================================  ==============================================

A four-input AOI or OAI cell is found from its four inputs and the truth
table of its function, and a drive below x1 from the cell name. The list
holds 103 cells: seven four-input AOI and six four-input OAI cells in each of
the four flavours (LVT, RVT, SLVT and SRAM), and 61 SLVT cells below x1,
of which 10 are in both groups.
``make raise_check`` extracts the same nets of the closed database with the
stock and the raised rules and fails unless each net's capacitance rises by
the share of its wire on each layer group.

Applying it
-----------

``make kit_eco`` runs two rounds of the ECO stage (``flow/eco.tcl``), each
followed by a detailed route in a session of its own (``flow/eco_route.tcl``):

1. Cells. Each banned instance is replaced by allowed cells of the same
   function. A four-input AOI or OAI becomes its AO or OA cell followed by an
   INVx1 of the same flavour. An SLVT cell below x1 would take the smallest
   allowed drive of the same cell, or else the same cell in a slower flavour,
   but the closed database holds none, because the flow never uses drives
   below x1. Only the new cells are legalized, with every other cell
   locked, and only the nets whose pins changed lose their wires.
2. Repair. The routed result of the first round is extracted with the raised
   rules (``flow/eco_spef.tcl``), and slew, capacitance, setup and hold are
   repaired on those parasitics, with the raised layer RC for the estimates of
   the nets that the repair changes. The banned cells stay out of every repair.
   The clock tree is left as it is: the block's clock repair keeps its pins
   10 ps under the 60 ps limit, and the raise took the worst to 51.3 ps.

The repair runs on extracted parasitics, not on global-route estimates,
because estimates from the global routes of a routed database put the clock
arrivals about 100 ps early and stop repair_design (RSZ-0074). A detailed
route that stops on a pin without an access point (DRT-1231), on a net that
the ECO did not touch, destroys that net's wires and runs again, in up to
eight sessions.

The final stage then runs unchanged on the ECO's folder, with the raised
extraction rules, and writes ``build/wcp/kit_eco/final/wcp_eco.*``. The
hand-off views of the ECO database come from ``make eco_views``, and the
abstract and both timing models are committed in ``views/eco``.

Checks
------

``scripts/eco_check.tcl`` fails on any banned instance in the ECO database,
and on any macro whose master, place or orientation differs from the closed
database. ``make eco_check_cases`` shows it failing on two bad inputs, one
banned cell put back and one macro moved by one site. The sign-off of the
ECO (``signoff/wcp_eco.toml``) includes the same locked limits, extracts with
the raised rules at every corner, and holds the ports, pins, pin order,
outline, clock tree and the M8 and M9 layers to the closed database.

Results
-------

Run hold_v1 (runs/clean_v3.rst) is the current one: the ECO ran in
``make signoff`` of commit f2ce5a7 on its closed block, with the flow's own
extraction and the raised rules after the update:

============================  ==================================================
change                        hold_v1
============================  ==================================================
banned instances replaced     3,602: OAI22x1 3,530, AOI211x1 39, AOI22x1 15 in
                              RVT, and 18 in LVT and SLVT, each by its AO or OA
                              cell and an INVx1
cells added, round 1          7,204 (3,602 AO or OA cells and 3,602 INVx1)
cells added, round 2          72 (3 HB4xp67 hold cells, 69 buffers)
cells changed, round 2        29 (resized by repair)
nets routed again             10,608 in round 1, 202 in round 2
route sessions                2 in round 1, 2 in round 2 (one DRT-1231 each)
============================  ==================================================

==========================  ==============  =====================  ===============
figure                      closed block    round 1, raised rules  after round 2
==========================  ==============  =====================  ===============
setup WNS at SS             +16.4 ps        -2.9 ps (TNS -2.9 ps)  +57.2 ps
hold WNS at SS / FF         +15.6 / +10.0   +10.9 / +10.3 ps       +10.5 / +10.4 ps
clk mean arrival at SS      418.9 ps        425.1 ps               425.3 ps
worst clock pin slew, SS    49.9 ps         53.0 ps                53.0 ps
==========================  ==============  =====================  ===============

The ECO's sign-off in the same run (``signoff run signoff/wcp_eco.toml
--record``) gives SIGNOFF PASS, 30 checks passed, [[rebuilt]] among them with
this run's views, which are the committed ones, and its [frozen] table
unchanged in ports, pins, pin order, outline, clock tree and M8 and M9. It
counts against the closed block 7,276 cells added, 3,602 removed, 29 resized
and 4 moved, and 10,989 nets routed again; setup +57.2 / +214.4 / +295.1 ps
at SS / TT / FF, hold +10.5 / +18.9 / +10.4 ps, port registers within 40.0
ps of their mean, clock skew 88.1 ps, 68,193 placed cells and 11,150 um2
of cells. At SS it takes 2.50% (15.7 mV) of static drop on VSS, the worse rail,
and 86.8 mW at the workload (run clean_v6, estimates that rest on the macros'
typical view).

The own checks pass on its ECO database: no banned instance and no macro
moved (``make eco_check``, with both bad inputs of ``make eco_check_cases``
failing), the clock-slew check (worst 53.0 ps at SS and 50.2 ps at FF in both
modes, 0 pins over 60 ps), and the raise check (all 65,453 signal nets 139.0
pF stock and 150.0 pF raised, ratio 1.0795).

Release 1.0
~~~~~~~~~~~

The ECO ran on the closed block of run clean_v1 (``make signoff`` on a clean
checkout, 8 threads; runs/clean_v1.rst). Its steps were run a second time in
the same build folder after the first ECO sign-off failed (the repair round
then also ran the clock repair, which changed 31 cells of the frozen tree).
The tables below give the flow's own extraction, with the raised rules after
the update.

============================  ==================================================
change                        clean_v1
============================  ==================================================
banned instances replaced     3,602: OAI22x1 3,530, AOI211x1 39, AOI22x1 15 in
                              RVT, and 18 in LVT and SLVT, each by its AO or OA
                              cell and an INVx1
cells added, round 1          7,204 (3,602 AO or OA cells and 3,602 INVx1)
cells added, round 2          73 (5 HB4xp67 hold cells, 68 buffers)
cells changed, round 2        21 (resized by repair)
nets routed again             10,608 in round 1, 193 in round 2
route sessions                2 in round 1, 2 in round 2 (one DRT-1231 each)
============================  ==================================================

The ECO's sign-off (``signoff run signoff/wcp_eco.toml --record``, run
clean_v1) gives SIGNOFF PASS, 30 checks passed, with its [frozen] table unchanged in ports,
pins, pin order, outline, clock tree and M8 and M9, and counts against the
closed database 7,277 cells added, 3,602 removed, 21 resized and 2
moved, and 10,964 nets routed again.

==========================  ==============  =====================  ===============
figure                      closed block    round 1, raised rules  after round 2
==========================  ==============  =====================  ===============
setup WNS at SS             +17.3 ps        -2.0 ps (TNS -3.2 ps)  +47.0 ps
hold WNS at SS / FF         +12.9 / +3.6    +10.5 / +4.6 ps        +10.6 / +10.2 ps
clk mean arrival at SS      397.0 ps        403.4 ps               403.4 ps
worst clock pin slew, SS    49.9 ps         51.3 ps                51.3 ps
==========================  ==============  =====================  ===============

``make kit_margin`` timed the closed database once with the raised rules
and no repair. The update costs the CAM paths 6.5 ps (358.4 to 351.9 ps of
slack) and the packer paths 13.0 ps (104.1 to 91.0 ps), so both keep more
slack than the update takes. The block's worst path, which is neither,
loses 24.4 ps (+17.3 to -7.1 ps), and the repair round wins it back.

The trial on the first pass's database (runs/kit_eco_first_pass.rst) had
ended at -91.0 ps of setup, where three hold cells and their detours met on
a requester input. On the closed database the repair round needed 5 hold
cells instead of 1,582; the closed block entered the update with positive
hold at both corners, and the raise left it positive.

Sign-off of the ECO database against the closed block (both SIGNOFF PASS):

=============================  ==============  ===============
figure                         closed block    ECO
=============================  ==============  ===============
setup WNS at SS / TT           +17.3 / +216.1  +47.0 / +216.5
hold WNS at SS / FF            +12.9 / +3.6    +10.6 / +10.2
worst port register off mean   39.9 ps         40.7 ps
clk mean arrival at SS         370.3 ps        376.4 ps
clock skew                     86.8 ps         88.5 ps
IR drop at TT, worse rail      2.17%           2.21%
power at the workload, TT      89.2 mW         89.7 mW
placed cells                   64,464          68,139
cell area                      10,978 um2      11,144 um2
=============================  ==============  ===============

``signoff run signoff/wcp_eco.toml --release`` on the same database gives
SIGNOFF PASS, 31 checks passed (rebuilt, frozen and record among them). The project's own checks pass on the ECO database: no banned
instance and no macro moved (``make eco_check``, which fails on both bad
inputs of ``make eco_check_cases``), and the clock-slew check (worst
51.3 ps at SS and 49.2 ps at FF, 0 pins over 60 ps in either mode).

Run clean_v2, ``make signoff`` again on a clean checkout of the release
commit, applied the same ECO to its own closed block: 3,602 banned instances
replaced, 7,276 cells added and 19 resized, no banned instance and no macro
moved, clock-pin slew 54.2 ps at SS and 51.0 ps at FF, setup +29.2 ps and
hold +9.7 ps at SS and +10.1 ps at FF with the raised rules. Its sign-off
passed every item but [[rebuilt]]: the views that it built differ from the
committed ones, which are run clean_v1's, by more than 1% on 329 entries of
the SS view and 87 of the FF view, because the detailed router gave a
slightly different closed block in the two runs (runs/clean_v2.rst). The
detailed route now runs in a session of its own, and two clean runs of that
flow (clean_v3 and clean_v4, runs/clean_v3.rst) built the same ECO views
byte for byte. The committed views are now run hold_v1's. Run clean_v5, a
whole ``make signoff`` of commit 771c29b on a clean checkout, rebuilt them
byte for byte, and its ECO sign-off passed [[rebuilt]] against them
(runs/clean_v5.rst).
