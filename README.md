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

The picture is the kit-update ECO's final layout from run clean_v1, drawn by
scripts/layout_picture.py; runs/final.png is the closed block's.

This is release 1.0. Its figures come from run clean_v1, `make signoff` on a
clean checkout of commit 9d7031b with an empty build folder
(runs/clean_v1.rst), whose ECO steps were run again from commit 3cb9299
after its first ECO sign-off failed (see Status), and whose ECO sign-off ran
on commit 09d0262 with the views they built; later commits change only
documents and records. `signoff run
signoff/wcp.toml` gives SIGNOFF PASS on the block and `signoff run
signoff/wcp_eco.toml` gives SIGNOFF PASS on its kit-update ECO, and every own
check of `make signoff` passes on both. `signoff run --release` gives
SIGNOFF PASS on both (29 passed on the block, 31 on the ECO, the
recorded figures among them).

A second `make signoff` on a clean checkout of the release commit ada3ff7
(run clean_v2, runs/clean_v2.rst) reproduced the block: SIGNOFF PASS (28
passed), `--release` SIGNOFF PASS (29), every own check passing, and every
figure within 0.5 ps or 0.1% of the table below. Its kit ECO passed every
own check and every sign-off item but [[rebuilt]]: the ECO views that it
built differ from the committed ones by more than 1% on some arcs, because
the detailed router does not repeat its result from run to run. That item
stands in signoff/pending, so a clean `make signoff` ends with the ECO's
sign-off open.

The RTL is frozen at `CAM_DEPTH` 32. Synthesis gives 51,578 cells of
7,981.2 um2 beside 8,331.1 um2 of macros. The die that the top level reserves
is 168.966 x 219.656 um (1:1.3, 37,114 um2 within the locked 37,120 um2), and
the core inside its 2.16 um margin is 164.646 x 215.190 um (46.04%). The
outline is fixed. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from run clean_v1: `signoff run signoff/wcp.toml --record` on
the block and `signoff run signoff/wcp_eco.toml --record` on the ECO
(runs/signoff.csv), and the project's own checks where marked. Figures that
touch the SRAM macros are estimates, because the macros have only a typical
timing view.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | met: setup +17.3 ps at SS, +216.1 ps at TT, +298.9 ps at FF, extracted, 5% OCV | clean_v1 |
| fabric clock | 200 MHz, uncertainty 150 ps | met: every hclk path is inside the slack above; mean hclk arrival 80.4 ps at SS | clean_v1 |
| hold (SS and FF) | 8 ps uncertainty | met: +12.9 ps at SS, +18.9 ps at TT, +3.6 ps at FF | clean_v1 |
| scan shift mode | 100 MHz, full scan | setup +1.04 ns at SS, hold as in the functional mode; 16 chains (15 x 1,030 and 62 flops) shift 0 wrong bits in simulation (own check) | clean_v1 |
| port budgets | 560, 440/500 ps and 2.0 ns | met: constrained from the mean clock arrival; every one of the 5,695 port registers within 62.5 ps of it (worst 39.9 ps) | clean_v1 |
| outline | 1:1.3, 46% utilization, die at most 37,120 um2 | die 168.966 x 219.656 um (1:1.300, 37,114 um2), core 164.646 x 215.190 um at 46.04% | clean_v1 |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 used; 3.2 um of every 9.6 um of M7 reserved | clean_v1 |
| SLVT share | at most 35% of cells | 10.46% (6,741 of 64,464 cells, own check) | clean_v1 |
| static IR drop | at most 3% a rail | met: 2.17% (15.2 mV) on VSS, 1.77% on VDD | clean_v1 |
| DRC and routing | no marker beyond a stock block's | met: no router marker, no deck marker outside the stock classes | clean_v1 |
| clock-pin slew | 60 ps | met: 49.9 ps at SS and 46.6 ps at FF in both modes, 0 pins over (own check); 43.9 ps at TT (sign-off) | clean_v1 |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| power | | 89.2 mW at the workload, 60.8 mW of it in the macros | clean_v1 |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,578 cells at synthesis, 64,464 placed cells, CAM_DEPTH 32 | clean_v1 |
| kit-update ECO | no banned cell, macros and pins in place, targets with raised capacitance | met: SIGNOFF PASS with the raised rules; 3,602 banned cells replaced, none left (own check), frozen items kept; setup +47.0 ps at SS, hold +10.6 ps at SS and +10.2 ps at FF, port registers within 40.7 ps, IR 2.21%; clock-pin slew 51.3 ps at SS and 49.2 ps at FF, 0 pins over 60 ps (own check) | clean_v1 |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs), mutants and coverage on the RTL, synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the repair after
routing, fill, GDS, the hand-off views and the kit-update ECO. On the block
the sign-off command passes every check (28 passed, run clean_v1): bench,
gate-level simulation, equivalence, structure, crossings, placement, grid,
macros, LVS as far as the kit allows, parasitics, setup and hold in both
modes at SS, TT and FF, port budgets and port-register skew, clocks,
electrical limits, power, routing, DRC and IR drop. signoff/pending holds
one row, the ECO's [[rebuilt]] item on a clean rebuild (run clean_v2).

The clock tree is the tree builder's, repaired after routing
(runs/clock_slew_repair.rst). The router takes some of its upper wires two
to three times their placed length around the line buffer's macros, which
left 87 tree pins over 60 ps at SS (worst 154 ps). The repair after routing
now sizes up each driver of a pin over 50 ps on extracted parasitics and
puts a repeater halfway along each long branch that is still over it, in two
ECO rounds, the second of which repairs setup and hold on the new tree. That
also narrowed the register arrivals: sign-off's clock skew fell from 139 to
87 ps, with 370.3 ps of mean insertion at SS. A tree built from the
floorplan was better at the tree stage but worse at global route
(runs/clock_tree_trial.rst), and was not taken.

The repair after routing (`make fix`) runs as two ECOs on the routed
database: the port registers that the tree left more than 55 ps from the
mean arrival move to a leaf at the mean, the clock tree is repaired, and the
result is routed and extracted again; then the tree is checked again and
slew, setup and hold are repaired. Every ECO route session of run clean_v1
stopped once with DRT-1231 on the same untouched scan input
(`u_arbiter.l1_line[21]` SI) and routed in the next session, which costs
about 7 minutes a route. Run clean_v2 did the same, and a probe on a routed
database stopped there after an unrelated net alone was routed again
(runs/clean_v2.rst); the cause is not found.

In run clean_v1 the first ECO sign-off failed on two items: [frozen]
clock_tree, because the kit ECO's repair round also ran the clock repair
(31 changed tree cells), and [[rebuilt]], because views/eco still held the
views of the earlier ECO database. The kit ECO now leaves the tree alone
(its slew before repair was 51.3 ps at SS with the raised capacitance), its
steps were run again in the same build folder from commit 3cb9299, and the
views they built are committed. A whole `make signoff` from a clean checkout
of the release commit then ran as run clean_v2 (see above).

The kit update (doc/eco.rst) is derived by script and applied by
`make kit_eco` in two rounds, banned cells first and then repair on the
raised capacitance. On the closed block of run clean_v1 it replaced the
3,602 banned instances, and its repair round added 5 hold cells and 68
buffers and resized 21 cells; its sign-off passes with the raised extraction
rules at every corner (30 passed). Timed once with the raised rules and no
repair, the closed database loses 6.5 ps on the CAM paths and 13.0 ps on
the packer paths, both within their slack (`make kit_margin`). The abstract
LEF and the SS and FF timing models of the ECO database are committed in
views/eco and checked by the ECO's sign-off ([[rebuilt]]).

Open: a clean `make signoff` does not rebuild the committed ECO views within
the 1% that [[rebuilt]] allows (run clean_v2: 329 entries of the SS view
and 87 of the FF view), because the route stage's detailed route gave a
slightly different result in the two clean runs from the same inputs
(runs/clean_v2.rst). In a probe, detailed route sessions that started from
a written global-routed database repeated each other, even beside other
jobs; a flow that routes in such a session has not run yet. The ECO's setup at SS moved most between the runs (+47.0 to
+29.2 ps). `make signoff` takes about 4 h 15 min to 4 h 30 min on 8
threads, against an aim of about three hours. The block has 64,464 placed cells against about 48,000
planned, of which 6,120 are hold cells that follow from the tree's spread.
Hold at FF is +3.6 ps on the closed block. The tree itself is still the tree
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
`signoff run --early` on the placed database.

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
SIGNOFF PASS counts as passed. In run clean_v1 on 8 threads the stages up to
routing took 72 minutes (the route stage 59), the repair after routing 56
minutes with five route sessions, the final stage and views 8 minutes, the
block's steps 40 minutes and the ECO's steps about 1 h 40 min
(runs/clean_v1.rst), about 4 h 30 min in all.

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
