# WCP: write combiner and flit packer

WCP is the write combiner and 256-byte flit packer of one x4 link of a CXL
memory-expander port. Four requester ports offer 64-byte line writes with byte
masks, reads and fences. Writes to one line and one metadata value are merged
by byte mask into a CAM of open entries backed by a macro line buffer, and
each closed line leaves as one MemWr or MemWrPtl message, in 256-byte flits
sent as one 64-byte quarter-flit per cycle. Registers are reached over
AHB-Lite on the fabric clock. The block is one flat level, `wcp`, on ASAP7 at
800 MHz with 13 SRAM macros (nine 64x64 register files, four 64x256 RAMs).

![final layout](runs/final.png)

The picture is the third pass's final layout before the repair after routing
(runs/route_third_pass.rst), drawn by scripts/layout_picture.py.

The block is not signed off. It has been taken through every stage to GDS
and through a whole sign-off run in both modes; the misses that remain are
listed in signoff/pending and under Status.

The RTL is frozen at `CAM_DEPTH` 32. Synthesis gives 51,591 cells of
7,981.2 um2 beside 8,331.1 um2 of macros. The die that the top level reserves
is 168.966 x 219.656 um (1:1.3, 37,114 um2 within the locked 37,120 um2), and
the core inside its 2.16 um margin is 164.646 x 215.190 um (46.04%). The
outline is fixed. From here on an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from the sign-off run named in the last column (run records in
runs/). `third pass` is `signoff run` on the third pass's routed database
before the repair after routing (runs/route_third_pass.rst), with the
current scripts; `first pass` is the first whole sign-off
(runs/route_first_pass.rst). Figures that touch the SRAM macros are
estimates, because the macros have only a typical timing view.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | not met: setup -2.3 ps at SS on one endpoint (u_lookup.l3_write_onehot), +215 ps at TT, extracted, 5% OCV | third pass |
| fabric clock | 200 MHz, uncertainty 150 ps | met: every hclk path is inside the slack above; mean hclk arrival 80.6 ps at SS | third pass |
| hold (SS and FF) | 8 ps uncertainty | not met: -13.3 ps at SS (5 endpoints), -16.9 ps at FF (71 endpoints), all on requester inputs | third pass |
| scan shift mode | 100 MHz, full scan | setup +1.04 ns, hold as in the functional mode; 16 chains shift in simulation (first pass) | third pass |
| port budgets | 560, 440/500 ps and 2.0 ns | constrained from the mean clock arrival; 2 of 5,695 port registers more than 62.5 ps from it, worst 83.3 ps | third pass |
| outline | 1:1.3, 46% utilization, die at most 37,120 um2 | die 168.966 x 219.656 um (1:1.300, 37,114 um2), core 164.646 x 215.190 um at 46.04% | third pass |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 used; 3.2 um of every 9.6 um of M7 reserved | third pass |
| SLVT share | at most 35% of cells | 9.34% | first pass |
| static IR drop | at most 3% a rail | met: 2.35% (16.5 mV) on the worse rail | third pass |
| DRC and routing | no marker beyond a stock block's | not met: 17 V1.S.3 deck markers, 43 router V1 markers at the grid's V1 keep-out | third pass |
| clock-pin slew | 60 ps | 45.0 ps at the typical corner; the own check at SS ran on the first pass only (64 pins over) | third pass |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| power | | 88.7 mW at the workload, 60.8 mW of it in the macros | third pass |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,578 cells at synthesis, 64,101 placed cells, CAM_DEPTH 32 | third pass |
| kit-update ECO | no banned cell, macros and pins in place, targets with raised capacitance | shown only on the first pass: 3,602 banned cells replaced, none left, frozen items kept; setup -91.9 ps, hold -10.4 ps | kit_eco_first_pass |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs), mutants and coverage on the RTL, synthesis,
floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and
the hand-off views. Sign-off passes the bench, gate-level simulation,
equivalence with the synthesized netlist and the RTL, structure, crossings,
placement, grid, macros, LVS as far as the kit allows, parasitics, power, the
constraints and the goals.

Open, each in signoff/pending with its figure (third pass, before the repair
after routing): setup by 2.3 ps on one endpoint, hold on the requester input
ports at both corners, slew on 6 data pins, two port registers off the mean
clock arrival, 17 V1.S.3 deck markers and 43 router markers beside the grid's
V1 keep-out, and the clock-tree pins over 60 ps at the slow corner (own
check, first pass). The IR drop is met with the new grid (2.35%), and the
M7.W.2 and M8.S.1 markers are gone.

The scripts that produced the third pass: the die is 1:1.3; the scan chains
are stitched again in clock-tree order after the tree, which cut the hold
endpoints after the tree from 14,069 to 5,538 and the hold buffers from
11,322 to 3,365 on the second pass's placement (runs/clock_scan.rst); the
scan-input delay cells are gone; the grid has M8 straps and feeds every rail
end within 5 um (runs/grid.rst); the port budgets are read again after
global route (runs/third_pass.rst); and hold repair at global route keeps a
10 ps margin, because at 25 ps it put 18,743 endpoints under the margin and
ended the stage at its buffer bound (RSZ-0060). Placed cells fell from
70,636 in the first pass to 64,101.

The flow now ends the route with a repair on extracted parasitics (`make
fix`: slew, setup, hold, and the nets at the route's markers routed again),
run as an ECO on the routed database. On the third pass it added 541 hold
cells and 61 buffers; its detailed route stopped with DRT-1231 on untouched
scan pins in three sessions running and was started again, so no final
database of it, and no sign-off of it, exists yet. `make signoff` has
therefore not run end to end from a clean checkout with the current scripts.

The clock tree is still the tree builder's, with about 410 ps of insertion
delay, the gated and ungated trees parting at the trunk, and a register
arrival spread of 330 to 417 ps after the tree that widens to 384 to 505 ps
at global route; a rebuilt top tree was tried and not taken.

The kit update (doc/eco.rst) is derived by script and applied by
`make kit_eco` in two rounds, banned cells first and then repair on the
raised capacitance. Its stages have run end to end only on a copy of the
first pass (runs/kit_eco_first_pass.rst): 3,602 banned instances replaced,
none left, every macro in place, but setup -91.0 ps at SS after the repair
round. The ECO of the closed block, its sign-off and the committed views of
its database (views/eco) are still to come.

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
corners (`scripts/clock_slew.tcl`), the floorplan check on the final database
and the four-state simulation. It then takes the kit update as an ECO on the
closed database (`make kit_eco`, `make eco_views`), checks it for banned cells
and moved macros (`scripts/eco_check.tcl`, with `make eco_check_cases` on two
bad inputs) and the raise of the wire capacitance (`make raise_check`), and
runs the sign-off command on `signoff/wcp_eco.toml`. Each own check has a bad
input under tests/cases/ on which it fails. Only SIGNOFF PASS counts as
passed. The whole run has not been timed end to end. In the third pass the route
stage alone took 3 h on 8 threads, 2 h 30 min of it in detailed routing, and
the ECO's stages took 2 h 25 min on 4 threads on the first pass's database
(runs/route_third_pass.rst, runs/kit_eco_first_pass.rst).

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
