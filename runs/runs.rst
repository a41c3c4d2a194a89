Runs
====

One row a run that decided something. Timing is setup at the slow corner;
hold needs the clock tree. TNS is setup TNS in ns. Area is cell and macro area
in um2.

========================  ==========  ========  =====  =====  ========  ===  ======  ====================
run                       stage       WNS (ps)  TNS    hold   overflow  DRC  area    record
========================  ==========  ========  =====  =====  ========  ===  ======  ====================
synth CAM_DEPTH 64        synthesis   n/a       n/a    n/a    n/a       n/a  18,056  synth_cam_depth.rst
synth CAM_DEPTH 32        synthesis   n/a       n/a    n/a    n/a       n/a  16,115  synth_cam_depth.rst
place, M7 bands last      placement   +156      0      n/a    0         n/a  17,762  place_cam32.rst
place, M7 bands first     placement   +149      0      n/a    0         n/a  17,762  place_cam32.rst
place, macros on M4 grid  placement   +113      0      n/a    0         n/a  17,762  place_cam32.rst
cts and route, trial      global rt   +6.7      0      +4.4   0         n/a  n/a     cts_route_trial.rst
cts, current floorplan    clock tree  +74.6     0      -5.4   n/a       n/a  n/a     cts_route_trial.rst
route, current floorplan  global rt   -63.7     -1.6   -98    0         n/a  n/a     cts_route_trial.rst
first pass, clock tree    clock tree  +60.8     0      -20.0  n/a       n/a  n/a     route_first_pass.rst
first pass, global route  global rt   +36.5     0      +1.5   0         n/a  20,076  route_first_pass.rst
first pass, sign-off      final       +24.0     0      -23.7  0         2    19,929  route_first_pass.rst
second pass, clock tree   clock tree  +78.2     0      +3.4   n/a       n/a  n/a     clock_scan.rst
scan restitched by tree   clock tree  +61.7     0      +9.5   n/a       n/a  n/a     clock_scan.rst
top of tree rebuilt       clock tree  +81.5     0      +8.3   n/a       n/a  n/a     clock_scan.rst
hold ECO on first pass    final       +24.0     0      +3.1   n/a       2    n/a     eco.rst
first pass, raised cap    final       -5.8      -0.01  n/a    n/a       n/a  n/a     eco.rst
third pass, clock tree    clock tree  +54.9     0      +5.6   n/a       n/a  n/a     third_pass.rst
third pass, global route  global rt   -421.5    -92    -53.2  0         n/a  n/a     third_pass.rst
third pass, hold 25 ps    global rt   n/a       n/a    +3.4   0         n/a  n/a     route_third_pass.rst
third pass, hold 10 ps    global rt   -1.2      -0.0   -7.1   0         n/a  n/a     route_third_pass.rst
kit ECO on first pass     final       -91.0     -0.2   -10.4  n/a       2    n/a     kit_eco_first_pass.rst
third pass, sign-off      final       -2.3      -0.0   -16.9  0         43   19,248  route_third_pass.rst
trial tree, clock tree    clock tree  +88.5     0      +10.0  n/a       n/a  n/a     clock_tree_trial.rst
trial tree, global route  global rt   -24.8     -0.1   -68.3  0         n/a  n/a     clock_tree_trial.rst
fix_v1, repair and final  final       +7.7      0      +8.8   n/a       0    n/a     grid_v1.rst
fix_v1, sign-off          final       +7.7      0      +8.8   0         0    19,308  fix_third_pass.rst
fix_v2, clock repair      final       +20.9     0      +5.5   n/a       0    n/a     clock_slew_repair.rst
fix_v2, sign-off          final       +20.9     0      +5.5   0         0    19,308  clock_slew_repair.rst
clean_v1, global route    global rt   -1.2      -0.0   -7.1   0         n/a  n/a     clean_v1.rst
clean_v1, sign-off        final       +17.3     0      +3.6   0         0    19,309  clean_v1.rst
clean_v1, ECO sign-off    final       +47.0     0      +10.2  0         0    19,475  clean_v1.rst
clean_v2, sign-off        final       +16.9     0      +3.6   0         0    19,307  clean_v2.rst
clean_v2, ECO sign-off    final       +29.2     0      +10.1  0         0    19,473  clean_v2.rst
clean_v3, sign-off        final       +16.4     0      -4.5   0         0    19,309  clean_v3.rst
hold_v1, sign-off         final       +16.4     0      +10.0  0         0    19,315  clean_v3.rst
hold_v1, ECO sign-off     final       +57.2     0      +10.4  0         0    19,481  clean_v3.rst
clean_v5, sign-off        final       +16.4     0      +10.0  0         0    19,315  clean_v5.rst
clean_v5, ECO sign-off    final       +57.2     0      +10.4  0         0    19,481  clean_v5.rst
clean_v6, sign-off        final       +16.4     0      +10.0  0         0    19,315  clean_v6.rst
clean_v6, ECO sign-off    final       +57.2     0      +10.4  0         0    19,481  clean_v6.rst
========================  ==========  ========  =====  =====  ========  ===  ======  ====================

Hold figures are the fast corner's. The trial's detailed route stopped on
DRT-0255; the ``route, current floorplan`` row is before repair, and that run
was stopped during hold repair. The hold ECO and raised-capacitance rows
are the flow's extraction on copies of the first pass, not sign-off. The
third pass's global-route row is before repair, with the port budgets of
the placed tree; that pass was stopped in hold repair. The 25 ps row ended
in RSZ-0060 during hold repair (its hold figure is the repair's own at the
stop, and no database was written); the 10 ps row is after repair, and its
detailed route kept 43 to 62 V1 markers. The kit-ECO row is the flow's
extraction with the raised rules on a copy of the first pass. The third
pass's sign-off row is before the repair after routing; its DRC column is
the router's markers (the deck had 17 more). The
first pass's sign-off row gives
sign-off's own timing on extracted parasitics and the router's markers; its
area is cell area (11,598 um2) and macro area. The trial tree's rows
are from the same placement with the grid's new V1 bands; the run was
stopped before detailed routing. The fix_v1 rows are the third pass after
the repair after routing, first the flow's own extraction and then
sign-off, which passed. The fix_v2 rows are the same routed database
with the clock repair in the repair after routing. The clean_v1 rows are
``make signoff`` on a clean checkout; its ECO row has the raised rules.
The clean_v2 rows are ``make signoff`` again on a clean checkout of the
release commit; its ECO sign-off failed only [[rebuilt]]. The clean_v3
row is ``make signoff`` on a clean checkout with the detailed route in a
session of its own; run clean_v4 repeated it byte for byte. The hold_v1
rows add the third repair round in a copy of run clean_v3's build folder. The clean_v5
rows are ``make signoff`` of commit 771c29b on a clean checkout; they
rebuilt run hold_v1's databases and the committed ECO views byte for byte.
The clean_v6 rows are ``make signoff`` of commit 319f336 on a clean
checkout, with power and IR drop judged at SS, and ``--release`` passed on
both of its databases.
The
bench, mutants and
coverage on the RTL are in bench_rtl.rst.
