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

The picture is the kit-update ECO's final layout (run kit_v1, doc/eco.rst),
drawn by scripts/layout_picture.py; runs/final.png is the closed block's
(run fix_v1, runs/fix_third_pass.rst).

`signoff run signoff/wcp.toml` gives SIGNOFF PASS on the third pass's final
database (run fix_v1), and `signoff run signoff/wcp_eco.toml` gives SIGNOFF
PASS on the kit-update ECO of it (run kit_v1). The block is still not signed
off as a whole, because one of the project's own checks fails on the
closed block (the clock-tree pin slew at the slow and fast corners,
signoff/pending) and on the ECO database, and
`make signoff` has not run end to end from a clean checkout. `signoff run
--release` passes on the closed block (29 passed, runs/fix_third_pass.rst) and
on the ECO (31 passed, doc/eco.rst).
Release 1.0 is not made while the own check fails.

The RTL is frozen at `CAM_DEPTH` 32. Synthesis gives 51,591 cells of
7,981.2 um2 beside 8,331.1 um2 of macros. The die that the top level reserves
is 168.966 x 219.656 um (1:1.3, 37,114 um2 within the locked 37,120 um2), and
the core inside its 2.16 um margin is 164.646 x 215.190 um (46.04%). The
outline is fixed. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from the sign-off run named in the last column (run records in
runs/). `fix_v1` is `signoff run signoff/wcp.toml --record` on the third
pass's final database after the repair after routing, with the current
scripts (runs/fix_third_pass.rst, runs/signoff.csv); `first pass` is the
first whole sign-off (runs/route_first_pass.rst). Figures that touch the
SRAM macros are estimates, because the macros have only a typical timing
view.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | met: setup +7.7 ps at SS, +220.2 ps at TT, +304.3 ps at FF, extracted, 5% OCV | fix_v1 |
| fabric clock | 200 MHz, uncertainty 150 ps | met: every hclk path is inside the slack above; mean hclk arrival 80.6 ps at SS | fix_v1 |
| hold (SS and FF) | 8 ps uncertainty | met: +13.5 ps at SS, +17.6 ps at TT, +8.8 ps at FF | fix_v1 |
| scan shift mode | 100 MHz, full scan | setup +1.04 ns at SS, hold as in the functional mode; 16 chains (15 x 1,030 and 62 flops) shift 0 wrong bits in simulation (own check) | fix_v1 |
| port budgets | 560, 440/500 ps and 2.0 ns | met: constrained from the mean clock arrival; every one of the 5,695 port registers within 62.5 ps of it (worst 45.1 ps) | fix_v1 |
| outline | 1:1.3, 46% utilization, die at most 37,120 um2 | die 168.966 x 219.656 um (1:1.300, 37,114 um2), core 164.646 x 215.190 um at 46.04% | fix_v1 |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 used; 3.2 um of every 9.6 um of M7 reserved | fix_v1 |
| SLVT share | at most 35% of cells | 10.35% (6,694 of 64,703 cells, own check) | fix_v1 |
| static IR drop | at most 3% a rail | met: 2.35% (16.5 mV) on the worse rail | fix_v1 |
| DRC and routing | no marker beyond a stock block's | met: no router marker, no deck marker outside the stock classes | fix_v1 |
| clock-pin slew | 60 ps | 44.2 ps at the typical corner (sign-off); not met at SS and FF (own check): 87 and 38 pins over, worst 154.2 ps | fix_v1 |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| power | | 88.7 mW at the workload, 60.8 mW of it in the macros | fix_v1 |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,578 cells at synthesis, 64,703 placed cells, CAM_DEPTH 32 | fix_v1 |
| kit-update ECO | no banned cell, macros and pins in place, targets with raised capacitance | met: SIGNOFF PASS with the raised rules; 3,602 banned cells replaced, none left (own check), frozen items kept; setup +12.1 ps at SS, hold +11.4 ps at SS and +6.4 ps at FF, port registers within 49.5 ps, IR 2.40%; clock-pin slew not met at SS and FF (own check: 96 and 47 pins over 60 ps, worst 162.9 ps) | kit_v1 |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs), mutants and coverage on the RTL, synthesis,
floorplan, power grid, scan, placement, clock tree, routing, the repair after
routing, fill, GDS and the hand-off views. On the third pass's final database
the sign-off command passes every check (28 passed, run fix_v1): bench,
gate-level simulation, equivalence, structure, crossings, placement, grid,
macros, LVS as far as the kit allows, parasitics, setup and hold in both
modes at SS, TT and FF, port budgets and port-register skew, clocks,
electrical limits, power, routing, DRC and IR drop.

Open (signoff/pending): the slew at clock-tree pins, which the project's own
check reads at SS and FF (87 and 38 pins over 60 ps, worst 154.2 ps), from
the tree builder's long branch wires. The clock tree is still the tree
builder's, with about 393 ps of insertion at SS and 139 ps of skew. A tree
built from the floorplan was better at the tree stage but worse at global
route (runs/clock_tree_trial.rst), and was not taken.

The repair after routing (`make fix`) runs as an ECO on the routed database:
the port registers that the tree left more than 55 ps from the mean arrival
move to a leaf at the mean (2 on the third pass), then slew, setup and hold
are repaired on extracted parasitics and the changed nets routed again. Its
detailed route stops with DRT-1231 on untouched scan pins and is started
again, three times on the third pass. The grid's V1 bands and the stack
trim beside the cells' own V1 (runs/grid_v1.rst) took the route from 43
markers to none and the deck from 17 V1.S.3 markers to none. The stages up
to the route of this database ran with the earlier V1 bands.

The kit update (doc/eco.rst) is derived by script and applied by
`make kit_eco` in two rounds, banned cells first and then repair on the
raised capacitance. On the closed database (run kit_v1) it replaced the
3,602 banned instances, and its repair round added 42 hold cells and 72
buffers and resized 278 cells; its sign-off passes with the raised
extraction rules at every corner. Timed once with the raised rules and no
repair, the closed database loses 7.0 ps on the CAM paths and 14.5 ps on
the packer paths, both within their slack (`make kit_margin`). The abstract
LEF and the SS and FF timing models of the ECO database are committed in
views/eco and checked by the ECO's sign-off ([[rebuilt]]).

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
runs the sign-off command on `signoff/wcp_eco.toml`. Each own check has a bad
input under tests/cases/ on which it fails. Only SIGNOFF PASS counts as
passed. The whole run has not been timed end to end. On 8 threads, in the third
pass, the route stage took 3 h (2 h 30 min of detailed routing, most of it
on the V1 markers that the grid's new bands remove), the repair after
routing about 35 min with its four route sessions, each sign-off command
about 40 min, and the kit ECO's two rounds about 1 h 10 min
(runs/route_third_pass.rst, runs/fix_third_pass.rst, doc/eco.rst).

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
