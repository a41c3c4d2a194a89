Repair after routing on the third pass, and its sign-off
========================================================

The third pass's routed database went through the repair after routing
(``make fix``) and the final stage with three changes made for it: the
grid's V1 bands and stack trim (runs/grid_v1.rst), and port registers moved
to a leaf at the mean clock arrival. The run is named ``fix_v1`` in the
records (8 threads).

Port registers
--------------

The first sign-off of the repaired database failed only on two port
registers, besides pending rows that no longer failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.083413 ns (at most 0.0625),
     u_lookup.buffer_write_data[174]$_DFF_P_/CLK at 0.4764, mean 0.393;
     2 of 5695 port registers over

Both registers are the last flip-flops of scan chains (they drive
``scan_out[11]`` and another chain's output), so they count as port
registers, and both sit behind the L3 gate, whose subtree is the latest in
the tree: its root buffer drives a 40 um wire with 154 ps of slew at the far
end. The repair after routing now runs flow/port_registers.tcl first. It
traces each port's cone through the netlist to the first register (5,695
port registers, the same count as sign-off's), and hangs a port register
more than 55 ps from the mean arrival at SS on the leaf net of its own clock
gate whose registers clock nearest the mean, within 40 um:

.. code-block:: text

   port register u_lookup.buffer_write_data[189]$_DFF_P_/CLK: +88.2 ps from the mean,
     moved to clknet_leaf_63_u_lookup.l3_payload_clk (its registers +38.3 ps)
   port register u_lookup.buffer_write_data[174]$_DFF_P_/CLK: +88.2 ps from the mean,
     moved to clknet_leaf_63_u_lookup.l3_payload_clk (its registers +38.3 ps)
   port registers: 5695 of 15453 registers, mean clock arrival 423.4 ps at the slow
     corner, 2 moved

The move is a fix of the symptom. The cause, the L3 gate's long branch
wires, belongs to the clock tree, which is still open.

The ECO route met DRT-1231 in three sessions (431, 455 and 470 s), on the
same scan pins as in the run without the move, and routed with no marker in
the fourth (883 s).

A kit ECO started in the same build folder ran this stage again with its own
banned cells, which reached the stage's sub-make through MAKEFLAGS, and
deleted the stage's database. The stage's sub-make now names every ECO
variable, and the stage was run again.

Results
-------

.. code-block:: text

   final: slow setup WNS 7.7 TNS 0.0, slow hold WNS 13.5 TNS 0.0, fast setup WNS 304.9
     TNS 0.0, fast hold WNS 8.8 TNS 0.0, clk arrival at slow 369.3 to 519.9 mean 421.0 ps,
     slew worst 154.2 ps at clkbuf_1_1_0_u_lookup.l3_payload_clk/A, 62 pins over 60 ps
   func slow: 21962 pins, worst 154.2 ps at clkbuf_1_1_0_u_lookup.l3_payload_clk/A, 87 over 60 ps
   func fast: 21962 pins, worst 152.1 ps at clkbuf_1_1_0_u_lookup.l3_payload_clk/A, 38 over 60 ps

Sign-off of the repaired database, with the two port registers moved:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 487 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  drc          3 of 3 items passed, 683 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  clocks       16 of 16 items passed, 2280 s
   SIGNOFF PASS wcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

=================================  ============================  =================
figure                             third pass, before the repair  fix_v1
=================================  ============================  =================
setup WNS at SS                    -2.3 ps                       +7.7 ps
hold WNS at SS / FF                -13.3 / -16.9 ps              +13.5 / +8.8 ps
port registers over 62.5 ps        2 of 5,695 (83.3 ps)          0 (worst 45.1 ps)
pins over Liberty slew             6                             0
router markers                     43                            0
deck markers judged                17 (V1.S.3)                   0
static IR drop, worse rail         2.35%                         2.35%
placed cells                       64,101                        64,703
power at the workload              88.7 mW                       88.7 mW
clock skew (sign-off)              141 ps                        139 ps
=================================  ============================  =================

The project's own checks on the same database: scan shift (16 chains, 0
wrong bits), SLVT share 10.35%, the floorplan and scan check on the final
database, and the four-state simulation pass. The clock-slew check fails.
The floorplan check on the final database had never run on a routed
database and stopped on a call that dbWire does not have; it now reads a
net's layers with the wire decoder, and its chain walk passes up to eight
buffers and hold cells between flops.

Still open: the clock-tree pins over 60 ps (own check, 87 at SS and 38 at
FF in both modes), from the tree builder's long branch wires.

Cells by class
--------------

scripts/cell_classes.tcl on the final database (sign-off's 64,703 placed
cells leave out the well taps):

==============  ======  ========
class           cells   area um2
==============  ======  ========
logic           32,149  3,162.6
registers       15,518  5,655.9
clock tree      3,211   658.8
repair buffers  4,252   616.3
port buffers    3,151   229.7
hold cells      6,404   653.2
ties            18      0.8
taps            5,041   147.0
placed cells    69,744  11,124.3
==============  ======  ========

Hold cells are still a tenth of the placed cells (the logs of the tree
stage, the global-route repair and the repair after routing count 3,347, 819
and 541 inserted, and the class script counts every HB cell and hold
instance). They follow from the tree's spread and the requester inputs'
hold, both open under the clock tree.

Release bars
------------

``signoff run signoff/wcp.toml --release`` on the same database:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars of the sign-off command pass. The project's own clock-slew
check still fails, so release 1.0 is not made.
