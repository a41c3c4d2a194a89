Clock tree and routing, first trial
===================================

The clock-tree and routing stages (flow/cts.tcl, flow/route.tcl) were run by
hand on 8 threads from a placement at ``CAM_DEPTH`` 32 made before the M7
bands moved (runs/place_cam32.rst, first placement), so the figures show the
stages' behaviour, not the current floorplan. ``final.tcl`` and the GDS step
have not run on a routed database.

Slack in ps, slow corner SS with 5% OCV, fast corner FF, placement or
global-route parasitics:

===============================  ==========  =========  ==========  =========  ===================
stage                            slow setup  slow hold  fast setup  fast hold  clock pins > 60 ps
===============================  ==========  =========  ==========  =========  ===================
after the tree, before repair    +54.3       -49.5      +329        -47.2      28
after repair (206 s, 1.8 GB)     +16.6       +18.7      +329        -7.5       28, worst 133 ps
global route, before repair      -180.5      -22.8      +254        -46.4      82, worst 160 ps
global route, after repair       +6.7        +23.9      +284        +4.4       87
===============================  ==========  =========  ==========  =========  ===================

Global routing had no overflow (M3 the fullest at 49.6%). ``clk`` arrives at
the registers between 364 and 484 ps at the slow corner, ``hclk`` between 91
and 97 ps. The macros' clock pins arrive 33 to 121 ps ahead of the registers
that drive them, against a lead of 40 ps aimed for.

Detailed routing stopped in its first pass after 1,434 s and 17.9 GB::

    [ERROR DRT-0255] Maze Route cannot find path of net u_line_buffer.u_data_7.rd_data\[47\] ...
    Failed to find a path between pin u_line_buffer.u_data_7.u_macro/wmask_in[46] and source aps

The register-file and RAM pins are 24 nm squares on M4, and they lie on the
M4 tracks (48 nm pitch, 12 nm offset) only when the macro origin is a
multiple of 48 nm. The 28.0 um stacking pitch and the row-grid snap put most
macros off that grid. A scratch run with the macros moved by -12 to +20 nm
cleared the DRT-0255 errors and ended its first pass with 40,754 violations
(mostly end-of-line keep-out and spacing), 34,685 at 30% of the second pass;
it was stopped, since it ran on moved macros. The floorplan now places every
macro origin on the 48 nm grid and stacks the register files at 28.032 um.

Faults still open in these stages:

- 87 clock pins are over the 60 ps slew limit at global route, the worst
  after the clock-pin buffers and on macro gates hung on long leaf nets.
- The tree builder puts the 80 clock gates on a tree of their own, balanced
  against the registers by delay chains at the root, so most register pairs
  share little clock path and the 5% derate acts on about 400 ps of latency.
  Hold repair took 11,302 buffers after the tree and 2,012 more at global
  route, which takes the block from 58,400 to about 71,000 instances and the
  setup slack from +54 to +7 ps. A shared trunk for gates and registers is
  the next change.
- ``scan_en`` leaves placement unbuffered (15,593 loads); the clock-tree stage
  buffers it, which belongs in placement.
- Neither the row-fill check nor the clock-slew check in final.tcl has run,
  so neither has been seen to fail.

Clock tree on the current floorplan
-----------------------------------

``make cts`` on the third placement (macros on the M4 grid), 260 s and
1.7 GB, after parasitics are estimated again ahead of ``repair_clock_nets``
(the first attempt stopped on ``[ERROR EST-0104] inconsistent parasitics
state``):

=========================  ==========  =========  ==========  =========  ====================
stage                      slow setup  slow hold  fast setup  fast hold  clock pins > 60 ps
=========================  ==========  =========  ==========  =========  ====================
after the tree             +74.9       -47.2      +326.9      -40.3      6, worst 91 ps
after repair               +74.6       -2.3       +336.1      -5.4       8, worst 91 ps
=========================  ==========  =========  ==========  =========  ====================

``clk`` now arrives between 335 and 395 ps at the slow corner (60 ps of
spread, against 120 ps in the first trial), and the clock-net repair brought
the pins over 60 ps from 87 to 8, the worst at the root buffer's input. Hold
repair still inserted 11,254 buffers for 13,412 endpoints and left -5.4 ps
(TNS -334 ps) at the fast corner. Routing on this database was started
after this record; its result is not part of it.

Global route on the current floorplan
-------------------------------------

``make route`` on that clock-tree database reached global route with no
overflow. Before repair, with global-route parasitics:

::

    groute_before_repair: slow setup WNS -63.7 TNS -1616.1, slow hold WNS -94.0 TNS -29653.8,
    fast setup WNS 301.1 TNS 0.0, fast hold WNS -98.4 TNS -91334.6, clk arrival at slow 358.4
    to 527.4 mean 397.0 ps, slew worst 147.1 ps at u_lookup.u_l3_gate.u_icg/CLK, 47 pins over 60 ps

Hold repair then ran for more than 20 minutes, bringing the hold TNS from
-91 ns to about -1.7 ns, but its worst endpoint stayed at -52.9 ps on a scan
input (``u_lookup.buffer_write_mask[58]$_DFF_P_/SI``), a shift path whose hold
the repair did not move. The run was stopped there at the end of the session,
before detailed routing. The clock arrivals spread again at global route (358
to 527 ps) because the clock-gate branches were estimated longer than at the
tree, so the gates' branches need balancing against the routed estimate.
