# WCP: write combiner and flit packer

WCP is the write combiner and 256-byte flit packer of one x4 link of a CXL
memory-expander port. Four requester ports offer 64-byte line writes with byte
masks, reads and fences. Writes to one line and one metadata value are merged
by byte mask into a CAM of open entries backed by a macro line buffer, and
each closed line leaves as one MemWr or MemWrPtl message, in 256-byte flits
sent as one 64-byte quarter-flit per cycle. Registers are reached over
AHB-Lite on the fabric clock. The block is one flat level, `wcp`, on ASAP7 at
800 MHz with 13 SRAM macros (nine 64x64 register files, four 64x256 RAMs).

![ECO layout](runs/eco.png)

The picture is the kit-update ECO's final layout from run clean_v5, drawn
by scripts/layout_picture.py; runs/final.png is the closed block's.

The figures below come from run clean_v6 (runs/clean_v6.rst), a whole
`make signoff` of commit 319f336 on a fresh clone with an empty build
folder, in which all 13 steps passed. The block gives SIGNOFF PASS (28
passed), and its kit-update ECO gives SIGNOFF PASS (30 passed), with power and the
static IR drop judged at SS, as the locked limits now require. In the
ECO's sign-off, [[rebuilt]] compared the views that the run rebuilt with
those committed in views/eco, and they were equal. Under these limits
`signoff run --release` gives SIGNOFF PASS on the block (29 passed, on
commit 620aa6f in the run's build folder) and on the ECO (31 passed, on
commit 5e59dfb in the same folder). Release 1.2 is run clean_v6 of commit
319f336 with these two release runs.

Release 1.1 (tag v1.1) is run clean_v5 (runs/clean_v5.rst) of commit
771c29b, which built the same databases. Its limits still took power and
the IR drop at the typical corner (2.17% of 0.70 V), and its release bars
passed under those limits. Every figure of run clean_v6 but power and IR
drop equals run clean_v5's. Run clean_v5 had rebuilt the databases, views
and sign-off logs of run hold_v1 byte for byte, apart from dates in the
SPEF and GDS headers.

Release 1.0 is commit ada3ff7 (tag v1.0), with figures from run clean_v1
(runs/clean_v1.rst). A second clean run of that commit (clean_v2)
reproduced the block but not the ECO views, because the detailed router
then ran in the session of global route and repair. Since commit 1d1871c
it runs in a session of its own, and clean runs repeat byte for byte
(runs clean_v3 and clean_v4). The routed result of those runs missed hold
at FF by 4.5 ps on a macro's read pins. The macro's clock runs through a
repeater that the second repair round adds after routing. A third repair
round now repairs hold on the extracted parasitics of the second round's
routed result (commit f2ce5a7).

The RTL is frozen at `CAM_DEPTH` 32. Synthesis gives 51,578 cells of
7,981.2 um2 beside 8,331.1 um2 of macros. The die that the top level reserves
is 168.966 x 219.656 um (1:1.3, 37,114 um2 within the locked 37,120 um2), and
the core inside its 2.16 um margin is 164.646 x 215.190 um (46.04%). The
outline is fixed. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from run clean_v6:
`signoff run signoff/wcp.toml --record` on
the block and `signoff run signoff/wcp_eco.toml --record` on the ECO
(runs/signoff.csv), and the project's own checks where marked. Figures that
touch the SRAM macros are estimates, because the macros have only a typical
timing view.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | met: setup +16.4 ps at SS, +214.2 ps at TT, +298.0 ps at FF, extracted, 5% OCV | clean_v6 |
| fabric clock | 200 MHz, uncertainty 150 ps | met: every hclk path is inside the slack above; mean hclk arrival 80.4 ps at SS | clean_v6 |
| hold (SS and FF) | 8 ps uncertainty | met: +15.6 ps at SS, +18.9 ps at TT, +10.0 ps at FF | clean_v6 |
| scan shift mode | 100 MHz, full scan | setup +1.04 ns at SS, hold as in the functional mode; 16 chains (15 x 1,030 and 62 flops) shift 0 wrong bits in simulation (own check) | clean_v6 |
| port budgets | 560, 440/500 ps and 2.0 ns | met: constrained from the mean clock arrival; every one of the 5,695 port registers within 62.5 ps of it (worst 39.4 ps) | clean_v6 |
| outline | 1:1.3, 46% utilization, die at most 37,120 um2 | die 168.966 x 219.656 um (1:1.300, 37,114 um2), core 164.646 x 215.190 um at 46.04% | clean_v6 |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 used; 3.2 um of every 9.6 um of M7 reserved | clean_v6 |
| SLVT share | at most 35% of cells | 10.45% (6,744 of 64,519 cells, own check) | clean_v6 |
| static IR drop | at most 3% a rail at SS (18.9 mV) | met, estimate: 2.46% (15.5 mV) on VSS, 2.11% (13.3 mV) on VDD, at SS with ideal supplies on the M9 straps | clean_v6 |
| DRC and routing | no marker beyond a stock block's | met: no router marker, no deck marker outside the stock classes | clean_v6 |
| clock-pin slew | 60 ps | met: 49.9 ps at SS and 47.8 ps at FF in both modes, 0 pins over (own check); 44.2 ps at TT (sign-off) | clean_v6 |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| power | | estimate: 86.3 mW at the workload at SS, 60.8 mW of it in the macros | clean_v6 |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,578 cells at synthesis, 64,519 placed cells, CAM_DEPTH 32 | clean_v6 |
| kit-update ECO | no banned cell, macros and pins in place, targets with raised capacitance | met: SIGNOFF PASS with the raised rules; 3,602 banned cells replaced, none left (own check), frozen items kept; setup +57.2 ps at SS, hold +10.5 ps at SS and +10.4 ps at FF, port registers within 40.0 ps, IR 2.50% (15.7 mV) at SS (estimate); clock-pin slew 53.0 ps at SS and 50.2 ps at FF, 0 pins over 60 ps (own check) | clean_v6 |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs), mutants and coverage on the RTL, synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the repair after
routing, fill, GDS, the hand-off views and the kit-update ECO. On the block
the sign-off command passes every check (28 passed, run clean_v6): bench,
gate-level simulation, equivalence, structure, crossings, placement, grid,
macros, LVS as far as the kit allows, parasitics, setup and hold in both
modes at SS, TT and FF, port budgets and port-register skew, clocks,
electrical limits, power, routing, DRC and IR drop. signoff/pending is
empty.

The clock tree is the tree builder's, repaired after routing
(runs/clock_slew_repair.rst). The router takes some of its upper wires two
to three times their placed length around the line buffer's macros, which
left 87 tree pins over 60 ps at SS (worst 154 ps). The repair after routing
sizes up each driver of a pin over 50 ps on extracted parasitics and puts a
repeater halfway along each long branch that is still over it. That also
narrowed the register arrivals: sign-off's clock skew fell from 139 to
87 ps (86.9 ps in run hold_v1, with 390.9 ps of mean insertion at SS). A
tree built from the floorplan was better at the tree stage but worse at
global route (runs/clock_tree_trial.rst), and was not taken.

The route stage writes the global-routed and repaired database, and the
detailed route reads it in a session of its own; run in the same session,
it gave a different result in each clean run (runs/clean_v2.rst), and in its
own session two clean runs matched byte for byte (runs/clean_v3.rst). The
repair after routing (`make fix`, `make fix_hold`) runs as three ECOs on the
routed database: the port registers that the tree left more than 55 ps from
the mean arrival move to a leaf at the mean, the clock tree is repaired, and
the result is routed and extracted again; then the tree is repaired again
and slew, setup and hold are repaired, routed and extracted; then hold alone
is repaired on those parasitics and routed. The third round was added when
the second round's hold repair, which sees the new tree repeaters' wires only
as estimates, left a macro's read pins 4.5 ps short at FF after routing (run
clean_v3); in run hold_v1 it added 58 hold cells, and hold at FF went from
-4.5 to +10.0 ps.

In every run six ECO route sessions stop with DRT-1231 on an untouched pin
(two in the clock round, one in each other round of the repair and of the
kit ECO; mostly at the scan input of `u_arbiter.l1_line[21]`), and each is
routed again in the next session, about 7 minutes a stop. On a routed database with one unrelated net's wire removed,
pin access gives that pin an access point, and the detailed router still
stops there (runs/clean_v3.rst); the cause is not found.

The kit update (doc/eco.rst) is derived by script and applied by
`make kit_eco` in two rounds, banned cells first and then repair on the
raised capacitance. On the closed block of run hold_v1 it replaced the
3,602 banned instances, and its repair round added 3 hold cells and 69
buffers and changed 29 cells; its sign-off passes with the raised extraction
rules at every corner (30 passed). Timed once with the raised rules
and no repair, the closed database of run clean_v1 lost 6.5 ps on the CAM
paths and 13.0 ps on the packer paths, both within their slack
(`make kit_margin`). The abstract LEF and the SS and FF timing models of
the ECO database are committed in views/eco (run hold_v1's) and checked by
the ECO's sign-off ([[rebuilt]]).

Open: `make signoff` takes 3 h 54 min on 8 threads (run clean_v5), and
5 h 12 min on a slower machine (run clean_v6), against an aim of about
three hours. Six route sessions stop on DRT-1231 and are
routed again in the next session, which costs about 45 minutes. The
block has 64,519 placed cells against about 48,000 planned, of which 6,159
are hold cells, all HB4xp67. A probe of run hold_v1 (runs/hold_cells.rst)
puts 3,593 of them on input-port paths: the constraints launch an input at
the mean clock arrival with a minimum delay of 0, and its registers are
clocked at the mean, so the 8 ps hold uncertainty and the flow's 10 ps
margin call for one or two cells. Another 2,175 sit behind flops, 218
behind macros and 173 behind other logic. Ways to lower the count
(port registers clocked ahead of the mean, a smaller margin at the ports,
smaller hold cells) have not been tried. The tree itself is still the tree
builder's, with its insertion delay and detours; the repair works on its
result.

## Tools

The project needs the installed tools: the `signoff` command (the project's
sign-off, read `signoff help`), OpenROAD with OpenROAD-flow-scripts (for
synthesis), Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and rumur
for the protocol models (Debian package `rumur`).

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants;
the four-state simulation; synthesis through placement, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply; the floorplan and scan check; and
`signoff run --early` on the placed database. The two simulation steps run
beside synthesis and placement, each step's output goes to build/ci, and the
logs are printed in order at the end.

    make signoff

rebuilds the block from a clean checkout to GDS and the hand-off views, runs
the repair after routing, and runs the sign-off command, then the project's own
checks of what the command does not measure: the scan shift simulation
through every chain (`scripts/scan_shift.py`), the SLVT share
(`scripts/slvt_share.tcl`), the slew at every clock-tree pin in both modes and
corners (`scripts/clock_slew.tcl`, on the closed block and on the ECO), the floorplan check on the final database
and the four-state simulation. It then takes the kit update as an ECO on the
closed database (`make kit_eco`, `make eco_views`), checks it for banned cells
and moved macros (`scripts/eco_check.tcl`, with `make eco_check_cases` on two
bad inputs) and the raise of the wire capacitance (`make raise_check`), and
runs the sign-off command on `signoff/wcp_eco.toml`. The block's steps and
the ECO's steps run side by side, each logged to build/wcp/logs/step_NAME.log.
Each own check has a bad input under tests/cases/ on which it fails. Only
SIGNOFF PASS counts as passed. In run clean_v5 on 8 threads
(runs/clean_v5.rst), the stages up to the clock tree took 12 minutes,
global route and repair 17 minutes and the detailed route 29 minutes
(22.6 GB). The three repair rounds took 73 minutes with seven route
sessions, and the final stage and GDS 3 minutes. The block's steps and the
ECO's steps, side by side, took 94 minutes, and the whole run 3 h 54 min.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `final`, `gds`, `views` (abstract LEF, Liberty at the slow and fast
corners, SDC by mode, netlist, SPEF and GDS in build/wcp/views),
`check_floorplan`, `bench`, `mutants`, `xcheck`, `early`, and `make model`
(the Murphi models, about 12 minutes, outside CI). Build outputs go to
`build/`, which should be a link to a folder outside the checkout.

## Layout

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module a file |
| models/ | behavioural models of the two macros |
| tb/ | the testbench, reference model and four-state check |
| model/ | the Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis configuration and the Tcl stages from floorplan on |
| scripts/ | the floorplan and scan check, the own sign-off checks, the layout picture |
| tests/cases/ | bad inputs on which the own checks fail |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, unit boundaries, review table, integration notes |
| runs/ | the run table and records |
