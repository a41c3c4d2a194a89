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
runs/). Figures that touch the SRAM macros are estimates, because the macros
have only a typical timing view.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | setup WNS +24.0 ps at SS, extracted, 5% OCV | route_first_pass |
| fabric clock | 200 MHz, uncertainty 150 ps | port-register skew 1.5 ps at SS (limit 250 ps); the worst setup endpoint at every corner is on clk, so hclk setup slack is at least +24.0 ps at SS; hclk hold is not reported apart from clk | route_first_pass |
| hold (SS and FF) | 8 ps uncertainty | not met: -13.0 ps at SS (6 endpoints), -23.7 ps at FF (335 endpoints) | route_first_pass |
| scan shift mode | 100 MHz, full scan | setup +1.04 ns, hold as in the functional mode; 16 chains shift in simulation | route_first_pass |
| port budgets | 560, 440/500 ps and 2.0 ns | constrained from the mean clock arrival; 46 of 5,695 port registers more than 62.5 ps from it | route_first_pass |
| outline | 1:1.3, 46% utilization, die at most 37,120 um2 | first pass: 165.186 x 214.650 um core (46.01%) in a 169.506 x 218.970 um die (1:1.292); the flow now gives a 168.966 x 219.656 um die (1:1.300, 37,114 um2) and a 46.04% core | route_first_pass, floorplan log of the third pass |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 used; 32.2% of the die's M7 tracks reserved | route_first_pass |
| SLVT share | at most 35% of cells | 9.34% | route_first_pass |
| static IR drop | at most 3% a rail | not met: VDD 3.86% at the east edge, VSS within 3% | route_first_pass |
| DRC and routing | no marker beyond a stock block's | not met: 2 router markers, 338 deck markers in three rules | route_first_pass |
| clock-pin slew | 60 ps | 39.7 ps at the typical corner; 64 tree pins over 60 ps at SS | route_first_pass |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| power | | 88.6 mW at the workload, 60.9 mW of it in the macros | route_first_pass |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,591 cells at synthesis, 70,636 placed cells, CAM_DEPTH 32 | route_first_pass |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs), mutants and coverage on the RTL, synthesis,
floorplan, power grid, scan, placement, clock tree, routing, fill, GDS and
the hand-off views. Sign-off passes the bench, gate-level simulation,
equivalence with the synthesized netlist and the RTL, structure, crossings,
placement, grid, macros, LVS as far as the kit allows, parasitics, power, the
constraints and the goals.

Open, each in signoff/pending with its figure: hold at both corners on the
requester input ports, slew on about 80 data pins, the spread of the port
registers' clock arrival, the IR drop at the east edge, the DRC markers of
the power grid (M7.W.2, M8.S.1, V1.S.3) and the router's two markers at the
flit-queue RAM joints, the clock-tree pins over 60 ps at the slow corner, and
the ECO for the kit update. An ECO stage on the routed database was tried and
stopped in detailed routing (runs/route_first_pass.rst).

The figures above come from the first pass. The scripts have changed since:
the die is 1:1.3; the scan chains are stitched again in clock-tree order after
the tree, which cut the hold endpoints after the tree from 14,069 to 5,538 and
the hold buffers from 11,322 to 3,365 on the second pass's placement
(runs/clock_scan.rst); the scan-input delay cells are gone; the grid has M8
straps and feeds every rail end within 5 um (runs/grid.rst); the port budgets
are read again after global route (runs/third_pass.rst); hold repair at
global route keeps a 10 ps margin, because at 25 ps it put 18,743 endpoints
under the margin and ended the stage at its buffer bound (RSZ-0060), and a
repair after routing on extracted parasitics takes the rest and routes the
nets at the route's markers again (`make fix`, runs/route_third_pass.rst).

The third pass reached detailed routing with these scripts: no overflow at
global route, setup -1.2 ps and fast hold -7.1 ps there after repair, and a
detailed route that kept 43 to 62 V1 cut-spacing markers through its
stubborn-tile iterations, where the first pass's grid left two M4 markers.
No final database, GDS or sign-off of the current scripts exists yet, so
`make signoff` has not run end to end from a clean checkout, and none of
these changes is yet shown in sign-off.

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
passed. The whole run has not yet been timed; its stages took about 3 h 30
min on 8 threads for the block and 2 h 25 min on 4 threads for the ECO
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
