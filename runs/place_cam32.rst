Placement at CAM_DEPTH 32
=========================

``make place`` then ``make build/wcp/reports/place_timing.txt`` on 8 threads,
from the synthesized netlist of runs/synth_cam_depth.rst. Timing is at the
slow corner with scan flops, clock gates, 5% OCV and the setup uncertainty,
with ideal clocks (no tree yet) and placement parasitics.

Three placements were made. The first reserved the M7 bands at the end of each
19.2 um period. The floorplan check then read::

    FAIL  M7 tracks reserved 814 of 2649 (30.7%)

because the ninth band was cut by the die edge. The bands now start each
period, which leaves nine whole bands, and the M9 strap pairs and line-buffer
columns moved with the free tracks. The third placement puts every macro
origin on the 48 nm M4 track grid, after the routing trial found register-file
pins off the tracks (runs/cts_route_trial.rst). The third is the current one.

Third placement: setup WNS +112.88 ps, TNS 0, worst path from
``u_lookup.l3_alloc`` to ``u_lookup.valid_write_data[63]`` (the byte-valid
write data chosen by the allocate flag); by class, CAM match into the masked
write +761.54, CAM compare into L2 +514.66, packer slot loop +359.21, crossing
to the flit queue +830.05; global-route overflow 0 (27.6% of resources); the
floorplan check passes, including macro origins on the grid, and
``signoff run --early`` passes. Place stage 366 s.

==============================  ==================  ==================
figure                          first placement     second placement
==============================  ==================  ==================
core                            165.186 x 214.650   165.186 x 214.650
utilization at the floorplan    46.01%              46.01%
M7 tracks reserved              30.7%               34.0%
placed instances (with taps)    58,423              58,423
taps                            5,129               5,129
scan flops, chains              15,512, 16          15,512, 16
setup WNS / TNS, ``clk``        +156 ps / 0         +149 ps / 0
global-route overflow           0                   0
place stage run time            428 s, 1.8 GB       411 s, 1.8 GB
==============================  ==================  ==================

Worst slack by class, second placement (flow/paths.tcl)::

    CAM match into the masked write: 750.41
    CAM compare into L2: 525.13
    packer slot loop: 387.16
    crossing to the flit queue: 830.87

The worst path in the block runs from ``lnk_ready`` (440 ps input delay)
through ten cells into the packer's hold logic (``u_packer.flits_held``):

::

    440.00  440.00 ^ input external delay
    ...
     1037.51   data arrival time
      149.30   slack (MET)

The plan aims at 60 ps of setup slack on the CAM and packer paths for the
ECO's raised wire capacitance; both classes have far more. The ``lnk_ready``
path is the weak point: a third link-output buffer would cut it to about
three cells.

Global routing at the report step uses 27.5% of the M2 to M7 resources with no
overflow (M3 the fullest at 47.5%). ``signoff run --early`` on this database
passes lock, placement (taps), exceptions, constrained and sdc in both modes,
after shift-mode port entries and a catch-all entry for the clocks, resets and
scan ports were added to signoff/wcp.toml (the locked port entries cover the
functional mode only).

``scripts/check_floorplan.tcl`` passes on this database. On the first
placement it fails, as it should, on the M7 share and on 217 south pins that
sat on reserved M7 tracks.

Not measured here: hold (no clock tree), clock skew and latency, the shift
mode's timing, and the SLVT share after repair.
