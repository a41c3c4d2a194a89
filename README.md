# WCP: write combiner and flit packer

WCP is the write combiner and 256-byte flit packer of one x4 link of a CXL
memory-expander port. Four requester ports offer 64-byte line writes with byte
masks, reads and fences. Writes to one line and one metadata value are merged
by byte mask into a CAM of open entries backed by a macro line buffer, and
each closed line leaves as one MemWr or MemWrPtl message, in 256-byte flits
sent as one 64-byte quarter-flit per cycle. Registers are reached over
AHB-Lite on the fabric clock. The block is one flat level, `wcp`, on ASAP7 at
800 MHz with 13 SRAM macros (nine 64x64 register files, four 64x256 RAMs).

![placed layout](runs/place.png)

The block is not signed off. It has been taken through placement and the
clock tree. A first trial of the routing stages on an earlier floorplan
stopped in detailed routing on unreachable macro pins, which the floorplan now
avoids; routing, GDS and a whole sign-off run are still to come (see Status).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz, setup uncertainty 40 ps | setup WNS +113 ps, TNS 0 (placement, ideal clocks, SS, 5% OCV) | runs/place_cam32.rst |
| fabric clock | 200 MHz, uncertainty 150 ps | met at placement (slack > 2.5 ns) | runs/place_cam32.rst |
| hold (SS and FF) | 8 ps uncertainty | after the clock tree: -2.3 ps SS, -5.4 ps FF (TNS -334 ps), 11,254 hold buffers | runs/cts_route_trial.rst |
| scan shift mode | 100 MHz, full scan | 15 `clk` chains and 1 `hclk` chain stitched; shift timing not yet measured | runs/place_cam32.rst |
| requester port budgets | 560 ps in and out | constrained; met at placement | runs/place_cam32.rst |
| link port budgets | 440 ps in, 500 ps out | constrained; met at placement (`lnk_ready` path about +150 ps) | runs/place_cam32.rst |
| AHB budgets | 2.0 ns in and out | constrained; met at placement | runs/place_cam32.rst |
| outline | 1:1.3, 46% utilization | 165.186 x 214.650 um, 46.01% at the floorplan | runs/place_cam32.rst |
| signal layers | M1 to M7, a third of M7 reserved | M2 to M7 for signals, 34.0% of M7 tracks reserved, no global-route overflow | runs/place_cam32.rst |
| SLVT share | at most 35% of cells | not yet measured on the final netlist | |
| static IR drop | at most 3% a rail | not met in an estimate: 9.5% worst, vectorless at placement, before the clock tree | signoff/pending |
| latency | full line to flit queue in at most 11 cycles | 10 cycles | bench, `+test=latency` |
| throughput | `flits_per_kcycle` at least 250 | 250 | bench, `+test=workload` |
| size | about 48,000 instances, CAM_DEPTH 32 to 64 | 51,591 cells at synthesis, 53,294 placed instances without taps (before the clock tree), CAM_DEPTH 32 | runs/synth_cam_depth.rst |

## Status

Closed: the specification and interface, the protocol models, the RTL at full
size, the testbench (12 runs, all passing on the RTL), mutants and coverage on
the RTL, synthesis, floorplan, power grid, scan stitching and placement with
timing met at the slow corner with ideal clocks.

Open, each listed in signoff/pending where `signoff` judges it: the clock
tree (8 clock pins over the 60 ps slew limit, fast-corner hold -5.4 ps and
11,254 hold buffers), detailed routing, GDS, gate-level simulation, equivalence, crossings on the
final netlist, timing with extracted parasitics at both corners, power and IR
drop, DRC and LVS, the SLVT share on the final netlist, and the ECO for the
kit update.

## Tools

The project needs the installed tools: the `signoff` command (the project's
sign-off, read `signoff help`), OpenROAD with OpenROAD-flow-scripts (for
synthesis), Yosys, Verilator, Icarus Verilog, KLayout, and rumur for the
protocol models (Debian package `rumur`).

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command on the lock, design, bench, coverage and mutants;
the four-state simulation; synthesis through placement, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply; the floorplan and scan check; and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `final`, `gds` (the last four not yet run through on this floorplan),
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
| scripts/ | the floorplan and scan check, the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, unit boundaries, review table, integration notes |
| runs/ | the run table and records |
