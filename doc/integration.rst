Integration notes
=================

The WCP block is a hardened ASAP7 macro of one flat level, ``wcp``, timed at
800 MHz on ``clk`` and 200 MHz on ``hclk``. The processor's x16 CXL port uses
four copies, one for each x4 link. Its ports, registers and reset behaviour
are defined in the Interface document, and its sizes and budgets are derived
in the WCP specification.

Clocks and resets
-----------------

=============  ===========================  ================
signal         functional                   scan shift
=============  ===========================  ================
``clk``        800 MHz (1.25 ns)            100 MHz (10 ns)
``hclk``       200 MHz (5.0 ns),            100 MHz (10 ns)
               asynchronous to ``clk``
``scan_en``    0                            1
=============  ===========================  ================

The flush rule of the Interface document (Combining) holds for ``hclk`` of
115 MHz or faster, because a flush waits a fixed number of ``clk`` cycles for
its AHB access to complete. The minimum reset lengths assume 200 MHz.

Both resets are synchronized inside the block, on assertion and on release,
so they may be driven from any clock or none. Each must be held low for at
least 40 ns, and both clocks must run throughout. The block enters reset only
at clock edges, so with a clock stopped its outputs keep their values. At
power-up the outputs are unknown until both clocks have run through a reset.

The resets can be applied alone or together, in any order. A core reset
closes the requester and link ports from the third ``clk`` edge after
``rst_n`` falls and drops everything in flight. ``rst_n`` must also reset the
link layer's transmit side, which discards a partly sent flit. A fabric reset
alone leaves the core running.

Clock insertion delay
---------------------

Mean clock arrival at the block's registers, from each clock port, in the
sign-off of the closed block (run hold_v1):

=========  ========  ========  ========
clock      SS        TT        FF
=========  ========  ========  ========
``clk``    390.9 ps  308.8 ps  265.9 ps
``hclk``   80.4 ps   63.3 ps   54.4 ps
=========  ========  ========  ========

Sign-off reports a clock skew of 86.9 ps in the same run, and the flow's
final stage reads the ``clk`` register arrivals at SS from 375.9 to 469.7 ps.
Release 1.0 (run clean_v1) had 370.3, 292.2 and 251.3 ps for ``clk``; the
closed block of run hold_v1 routes its clock differently after the repair
rounds, and the whole tree arrives about 20 ps later.
The top level balances its clock to the block's ``clk`` pin against these
means, and the port budgets below are referred to them.

Inside the block the worst hold slack at FF is +10.0 ps on the closed block
and +10.4 ps on the ECO database (sign-off, run hold_v1; release 1.0 had +3.6
and +10.2 ps). Timing of the
block's own paths at the top level with more derating or with the top's
parasitics around the block has only that much hold margin, so the ECO
database is the one to hand off.

Port timing
-----------

The port delays are the share of each cycle outside the block, referred to
the mean clock arrival at the block's port flip-flops:

=========================  ===========  ============  ======================
ports                      input delay  output delay  clock
=========================  ===========  ============  ======================
``req0_*`` to ``req3_*``   560 ps       560 ps        ``clk``
``lnk_*``                  440 ps       500 ps        ``clk``
``ahb_*``                  2.0 ns       2.0 ns        ``hclk``
=========================  ===========  ============  ======================

Minimum delays are zero. The block's timing assumes a BUFx2 driver and a
10 fF load on each port. All inputs are captured in flip-flops and all
outputs are driven from them, each close to its pin.

Link credits
------------

``lnk_wr_credit`` returns one write credit in each cycle it is high. After
``rst_n`` rises it must stay low until the eighth rising edge of ``clk``, and
the link layer then grants its full count again. At most 255 credits may be
outstanding. About 13 credits keep the full write rate when the link layer
returns each credit in the cycle after it takes the message's last quarter,
and each further cycle of return delay needs 0.75 credit more.

Pins and layers
---------------

=====  ==========================================  ===================
edge   ports                                       layers
=====  ==========================================  ===================
west   ``req0_*``, ``req1_*``                      M4, M6
north  ``req2_*``, ``req3_*``                      M5, M7
east   ``lnk_*``                                   M6
south  ``ahb_*``, ``clk``, ``hclk``, ``rst_n``,    M5, M7
       ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``
=====  ==========================================  ===================

Signals inside the block use M1 to M7. One third of the M7 tracks, in a
regular vertical pattern across the whole block, are left free for the top
level's buses: bands 3.2 um wide, every 9.6 um, the first full band from
x = 7.296 um to 10.496 um and the last from 160.896 um to 164.096 um, plus
the strip from the west edge to x = 0.896 um, each over the full height
(the floorplan of the third pass). Inside the block each band is an M7
routing obstruction inset by half an M7 wire width. The LEF view leaves the
bands free of obstructions, and no pin of the block is placed on them. M8 and M9 carry the block's power, so the top
level routes no signal over the block above M7.

Power
-----

VDD and VSS are the block's vertical M9 straps, which the LEF view gives as
its supply pins. The top level's grid connects to each strap. The block's
static drop budget is 3% per rail at SS, 18.9 mV of 0.63 V, measured from
its M9 straps, so the drop of the top level's grid up to those straps comes
on top and must be budgeted at the top. With ideal supplies on its M9
straps the ECO database takes 2.50% (15.7 mV) on VSS, the worse rail, at SS, and
the closed block 2.46% (15.5 mV) on VSS (sign-off, run clean_v6). That
leaves 0.50% (3.2 mV) of the 3% to the top level if the two must share it. The
grid was sized for an estimated workload power of 102 mW, or 162 mA at
0.63 V (the specification, Power grid). Sign-off measured 86.8 mW at the
workload at SS on the ECO database, and 86.3 mW, 60.8 mW of it in the
macros, on the closed block (run clean_v6). These power and drop figures
are estimates, because the macros' power comes from their typical view
and the stated 1.2 and 2.5 mW.

Hand-off views
--------------

The Makefile builds each view from the final database, for the signed-off
block and again for the ECO database.

===========  =================================================================
view         content
===========  =================================================================
GDS          layout of the block. The kit supplies no layout for the SRAM
             macros, so they appear as empty cells.
LEF          abstract with size, pins, M1 to M7 obstructions (M7 open at
             the reserved bands) and M9 supply pins
Liberty      timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one file
             a corner
netlist      final Verilog netlist, with scan
SPEF         parasitics extracted from the final layout, one file for both
             corners (the kit has one set of extraction rules; the ECO's is
             extracted with the raised rules)
SDC          constraints of the ``func`` and ``shift`` modes
===========  =================================================================

The ECO database is handed off with the note of the instances that the ECO
changed, by cell type and count, in the kit-update ECO document (Results).

Scan
----

Scan is inserted after synthesis, so ``scan_out`` is held at zero in the RTL.
The netlist has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold the ``clk`` flip-flops and chain 15 the ``hclk`` flip-flops, so no
chain changes clock. Shift runs both clocks at 100 MHz with ``scan_en`` at 1,
which also opens the clock gates. ASAP7 scan flip-flops have only an
inverted output, so the data inverts at each stage of a chain, and patterns
must be generated from the netlist. The reset synchronizers are not on the
chains, and the resets are controlled from ``rst_n`` and ``hresetn``.
Chains 0 to 14 hold 1,030 flip-flops each and chain 15 holds 62 (the final
databases of runs clean_v1 and hold_v1, in the floorplan and scan check and
the scan shift simulation), so a full load takes 1,030 shift cycles.
