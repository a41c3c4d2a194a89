WCP specification
=================

The WCP block is the write combiner and flit packer of one x4 CXL
memory-expander port. Four requesters send line writes, reads and fences.
Writes to one 64-byte line are merged by byte mask into an open entry of an
address CAM, and each entry leaves as one MemWr or MemWrPtl message. Reads
leave as MemRd messages. The messages are packed into 256-byte flits, which
are handed to the link layer as one 64-byte quarter-flit per ``clk`` cycle.
The processor has four of these blocks, one for each x4 link of a bifurcated
x16 port.

The block is one flat level, ``wcp``, on ASAP7 at 800 MHz, with 13 SRAM
macros and about 48,000 placed standard-cell instances. What is seen at its
ports and registers is defined in the Interface document, and the signals
between its units in the Unit interfaces document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - cells, estimate
   * - requester ports
     - ``wcp_req_port`` x4
     - two-entry skid buffer, registered ready, fence hold
     - 7,600
   * - arbiter and lookup
     - ``wcp_arbiter``, ``wcp_lookup``
     - oldest-first grant, lookup stages L1 to L3
     - 3,500
   * - address CAM
     - ``wcp_cam``
     - line address, metadata and state of each entry
     - 7,000
   * - tracker and read queue
     - ``wcp_tracker``, ``wcp_read_queue``
     - entry states, writer sets, age, closes, dependencies, eight waiting reads
     - 5,500
   * - line buffer
     - ``wcp_line_buffer``
     - eight data macros and the byte-valid macro
     - 2,000
   * - drain
     - ``wcp_drain``
     - message choice, credits, header and data
     - 1,500
   * - slot packer
     - ``wcp_packer``
     - slot choice and 512-bit placement
     - 6,000
   * - flit queue and output
     - ``wcp_flit_queue``, ``wcp_link_tx``
     - two parity banks, whole-flit hand-off, output register, credit input
     - 3,000
   * - control
     - ``wcp_ahb_slave``, ``wcp_cdc_bridge``, ``wcp_regs``
     - AHB-Lite slave on ``hclk``, handshake bridge, registers and counters on ``clk``
     - 1,500

SRAMs, clock gates and synchronizers sit behind the wrappers
``wcp_regfile_64x64``, ``wcp_ram_64x256``, ``wcp_clock_gate``, ``wcp_sync``
and ``wcp_reset_sync``. The estimates add up to about 38,000 cells at
synthesis. Scan, the clock tree, repair and hold buffers are expected to add
10,000 to 14,000, which gives 48,000 to 52,000 placed instances at a
``CAM_DEPTH`` of 64. ``CAM_DEPTH`` is therefore expected near 52. It is set
after the first synthesis to come nearest 48,000 placed instances (sign-off's
placed cells, without fill and taps), within the accepted range of 32 to 64.
The memories stay at full size whatever ``CAM_DEPTH`` is.

Pipeline
--------

A request is accepted into its port's skid buffer and granted into the
lookup pipeline, where L1 compares, L2 decides and L3 writes. The table gives
the edge, counted from the handshake at edge 0, at which each step of a
full-line write with no contention is registered.

====  ==========================================================================
edge  step
====  ==========================================================================
0     handshake, request captured in the skid buffer
1     oldest head granted into L1
2     L1: CAM compare of line and metadata, read-queue compare, forwarding
      compare against L2 and L3
3     L2: hit, allocate or close decision, free-entry choice, byte-valid read
      address for a merge
4     L3: masked writes of the data and byte-valid macros, full test and all
      state changes. The full line closes, and the drain loads its read address
      from this close (queue bypass).
5     data macros read
6     drain register beside the line buffer
7     packer input register, after the crossing to the east
8     slot placement into the quarter-flit register
9     flit-queue write of quarter 0
10    flit-queue write of quarter 1, which holds the last data slot
====  ==========================================================================

The last data slot falls in quarter 1 because quarter 0 holds the flit
header, the header slot and only three generic slots. Quarter 1 is written at
edge 10, one edge inside the limit of 11 given in the Interface document
(Latency), and it is transferred at the link port at edge 16, against 17 there.
The spare cycle is held for a register on the 512-bit crossing from the line
buffer to the packer, should placement need one.

The queue bypass is taken only when no other write is ready, a credit is
held and the closing entry has no dependency. Otherwise the entry waits for
the drain's choice, which adds at least one cycle.

L2 stalls, and holds L1, the arbiter and the ``reqN_ready`` outputs, while no
entry is free for a miss, while the read queue is full for a read, and in the
cycle in which the drain takes the byte-valid read port. When fewer than four
entries are free, one open entry a cycle is closed as a victim, chosen by a
rotating pointer, so that an entry frees once that victim has drained.

Throughput
----------

The packer writes one quarter-flit into the flit queue in each cycle while
it has messages to place, so the block sends one flit every four cycles:

- 800 MHz / 4 = 200 million flits a second, or 250 flits per 1,000 cycles,
- a x4 link at 64 GT/s carries 4 x 64 Gb/s / (256 x 8 bits) = 125 million
  flits a second, or 156.25 flits per 1,000 ``clk`` cycles.

The block therefore has a margin of 1.6 over the link, and in steady traffic
the link layer takes a quarter in 5 cycles out of 8. A full-line write uses
five slots of the fifteen in a flit, so at full rate the drain sends 3 write
messages a flit, or 0.75 a cycle. Partial lines (six slots) and reads (one
slot) change the count of messages but not the flit rate. The workload run
measures ``flits_per_kcycle`` as the Interface document defines it (at least
250).

Combining and ordering
----------------------

Entry states
~~~~~~~~~~~~

=========  ====================================================================
state      meaning
=========  ====================================================================
free       holds nothing
open       takes merges. At most one entry of a line is open.
closed     takes no more writes and waits for the drain
draining   read by the drain. It is freed once its read has completed, so no
           allocation writes a line that is still being read.
=========  ====================================================================

A write that hits an open entry of its line with the same metadata is
merged. Its bytes are written into the data macros with the byte mask, and
the byte-valid mask becomes the old mask OR the write's mask. The causes of a
close are listed in the Interface document (Combining).

The lookup reads entry state in L1 and L2, and all state changes are made in
L3. These are the changes of the lookup and the closes from age, fence, flush,
combining disable and victim choice, which form one close mask a cycle. L3's
changes are forwarded into L1 and L2, so a request always sees the latest
state. A close of an entry that is no longer open changes nothing, so one
entry closed by several causes in one cycle is sent once.

Byte-valid mask and full test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte-valid macro is written as a set operation, so its contents do not
depend on a read. A merge writes all ones with the request's mask as bit mask.
An allocation writes the request's mask with a full bit mask. The full test in
L3 uses the macro's read data directly, ORed with the masks of merges to the
same entry still in flight and with the request's own mask.

Each mask in flight carries an allocate flag. The full test ignores the
macro's read data when this request, or a request forwarded to it, allocated
the entry, because the macro then still returns the word of the line's
previous use. Without the flag, a merge directly behind the allocation of an
entry that last held a full line would close a partial line as full.

The byte-valid read port is shared by merges and by the drain of partial
lines. The drain wins, and L2 stalls for that cycle.

Dependencies
~~~~~~~~~~~~

Same-line order is kept by dependency bits, one for each item waited on:

- a read sets a bit for each entry of its line that is open or closed and not
  yet read by the drain, and closes the open one,
- a write that opens an entry sets a bit for each read of its line in the
  read queue,
- a write that opens an entry also sets a predecessor bit for each entry of
  its line that is closed and not yet read by the drain, whatever closed it.
  This includes the entry that the write itself closes by other metadata.

Bits are set from the L1 compare, cleared in L2 and L3 for items that leave
in those cycles, and cleared whenever an item leaves, so a bit never outlives
its item. An entry with a dependency does not take the queue bypass.

Drain choice
~~~~~~~~~~~~

Closed entries are not queued in the order of their closes. In each cycle
the drain may choose any closed entry whose dependency bits are all clear and
for which a credit is held, round-robin among them so that none starves.
Reads leave from the head of the eight-entry read queue when the head's bits
are clear. When a write and a read are both ready, the classes alternate.

Every dependency points to a request accepted earlier. The earliest request
still waiting therefore has none. If it is a closed entry, it can be chosen at
once, and if it is a read, it is at the head of the read queue, because reads
are queued in the order accepted. Something can always leave while credits
return and the link layer takes quarters, so the dependencies cannot
deadlock. A close-order queue would add waits that the bits do not show, and
could deadlock.

Arbitration
~~~~~~~~~~~

The arbiter keeps an age matrix over the eight skid-buffer slots and grants
the head whose handshake is oldest. A rotating priority is used only between
heads accepted in the same cycle, where the Interface document leaves the
order to the block. Requests therefore reach L1 in the order of their
handshakes, and the pipeline keeps that order.

Fences
~~~~~~

A fence at the head of port N is granted only when no request of N is in L1,
L2 or L3. In L3 it closes the open entries that N has written, from a four-bit
writer set in each entry. The fence then stays pending until no entry with
writer N is left and no read of N waits, and ``fence_done[N]`` ends it. Other
ports continue meanwhile.

Protocol models
~~~~~~~~~~~~~~~

The ordering rules are model-checked in Murphi with rumur (``make model``,
outside CI). The message model has two requesters, two lines, two entries, a
read queue of one, write credits and the AHB bridge's handshake across both
resets. The pipeline model has the lookup stages, the CAM, the state table,
the one-cycle byte-valid memory, the forwarding paths, all close sources in
each cycle, the stalls, the dependency bits and the drain choice, cycle by
cycle. Both check ownership, byte data, same-line order, fence completion and
deadlock. Their state counts and run times are listed at the end of this
document.

Flit format and packer
----------------------

A flit is four quarters of four 16-byte lanes. Quarter 0 holds the flit
header, the 14-byte header slot H and generic slots G1 to G3. Quarters 1 and 2
hold G4 to G11, and quarter 3 holds G12 to G14 and a lane for credit return,
CRC and FEC, which the block leaves zero. A write message is a header slot,
a byte-enable slot for a partial line, and four data slots. A read is a
header slot alone. The bit layout is given in the Interface document (Flit
format).

The slot choice for the next quarter is a one-cycle loop over narrow state
(slots left in the current message, pending byte-enable slot, slot index). It
writes registered one-hot selects, replicated by lane, which drive the 512-bit
placement mux in the next cycle. The packer sends no flit without a
message header, and it closes a partly filled flit when it has nothing more
to place.

The flit queue holds even flits in bank 0 and odd flits in bank 1, 16 flits
a bank. Each bank is two single-port 64x256 macros side by side. At full rate
the packer writes one bank while the output reads the other. The output reads
a flit only after its four quarters are written, and its first read is started
from the packer's quarter-3 write command, one edge after that write. Each
bank is arbitrated in each cycle. The output's read wins, and the packer and
drain hold for that cycle. The packer stops while the queue holds 32 flits.

Write credits
-------------

The drain holds an 8-bit credit counter. It adds one for each cycle in
which ``credit_return`` is high and takes one for each write message it
chooses. At full rate the loop from a credit's use to its return is about 17
cycles, estimated from the pipeline:

==================================================================  ======
step                                                                cycles
==================================================================  ======
drain choice to the packer input register                           3
wait in the packer input buffer behind up to two messages           2.5
placement of the message's slots                                    2
flit-queue write to transfer at the link port                       7
return by the link layer in the next cycle, pin flip-flop           1
counter update, seen by the next choice                             1
total                                                               16.5
==================================================================  ======

At 0.75 write messages a cycle, 16.5 x 0.75 = 12.4, so 13 credits keep the
full rate when the link layer returns each credit in the cycle after it takes
the message's last quarter. Each further cycle of return delay in the link
layer needs 0.75 credit more. Fewer credits lower the write rate but lose
no message. The counter holds at most 255.

After ``rst_n`` rises, the block's logic leaves reset at the second or third
edge, and the credit flip-flop at the pin and the counter count from then on.
The Interface document requires ``lnk_wr_credit`` to stay low until the
eighth edge, which leaves five edges for the link layer's own synchronizer to
release later than the block's. A grant at the first allowed edge is counted.

Memories
--------

==============================================  ======================  ============  ==========================================
instances                                       macro                   size (um)     organisation
==============================================  ======================  ============  ==========================================
``u_line_buffer.u_data_<k>.u_macro``, k 0 to 7  fakeregfile_64x64       8.36 x 28.0   64 lines, macro k holds bytes 8k to 8k+7
``u_line_buffer.u_valid.u_macro``               fakeregfile_64x64       8.36 x 28.0   byte-valid mask of each line
``u_flit_queue.u_bank<b>_half<h>.u_macro``      fakeram7_64x256         33.25 x 46.8  bank b is the flit parity, half 0 holds
                                                                                      bits 255:0
==============================================  ======================  ============  ==========================================

The register files are two-port with a bit mask. The RAMs are single-port.
All macro inputs are launched from flip-flops, and read data is captured in
flip-flops, except the byte-valid read data, which feeds the full test in the
same cycle. Each macro clock is gated by its access enable.

The kit's simulation models of both macros cannot be used (wrong ports, an
empty module), so the project supplies its own. The kit's Liberty views of
both macros are typical only (0.7 V, 25 C) and are used unchanged at all
corners, so all macro timing and power figures in this document are
estimates.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` (800 MHz) runs everything but the AHB slave and the ``hclk`` half of
the bridge, which run on ``hclk`` (200 MHz). The clocks are asynchronous. The
only crossings are the AHB handshake bridge and the reset state of each domain,
which is synchronized into the other.

The bridge uses a four-phase level handshake. The ``hclk`` side holds address,
data and direction stable and raises a request. The ``clk`` side synchronizes
the request in two stages, performs the access and raises an acknowledge, and
both levels then return low. The held words are read only while the
synchronized request is high. The ``clk`` side acts only on a request rise
that follows a low it has seen since its own reset, so no access is repeated
or invented across a reset of either side. While the core is in reset, the
``hclk`` side ends a pending access with ERROR.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``wcp_reset_sync`` synchronizes both assertion and release, so no output
changes except at a clock edge. For the core it gives ``rst_port``, which
clears ``reqN_ready`` and ``lnk_valid`` from their flip-flops at the third
``clk`` edge after ``rst_n`` falls, and ``rst`` one edge later for the logic
behind. No port can then accept a transfer while the logic behind it is in
reset. The fabric reset is synchronized in the same way on ``hclk``, so the
``hclk`` logic is in reset by the fourth ``hclk`` edge after ``hresetn``
falls. On release ``rst_port`` and ``rst`` fall together, two or three edges
after the raw reset rises.

The port outputs are not gated by the raw reset, because a fall of ``rst_n``
at an arbitrary phase would reach requesters that keep running inside their
setup window. A transfer that completes at one of the first three edges after
the fall is accepted and then dropped with everything else, as the Interface
document allows (Core reset).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset covers that reset's synchronizer, the other
domain's synchronizer and one handshake of the bridge, with both clocks
running and each fall placed just after a clock edge.

Core reset (``rst_n``):

================================================================  =========
step                                                              ns
================================================================  =========
ports closed at the third edge, logic in reset at the fourth       5.0
core reset state through the ``hclk`` side's synchronizer          +15.0
pending access ended with ERROR, request lowered                  +5.0
request low through the ``clk`` side's synchronizer                +3.75
total                                                             28.75
================================================================  =========

Fabric reset (``hresetn``):

======================================================================  =====
step                                                                    ns
======================================================================  =====
``hclk`` logic in reset by the fourth edge                               20.0
fabric reset state through the ``clk`` side's synchronizer              +3.75
access finished at most once, acknowledge lowered                       +1.25
acknowledge low through the ``hclk`` side's synchronizer                +15.0
total                                                                   40.0
======================================================================  =====

The Interface document sets 40 ns (32 ``clk`` and 8 ``hclk`` cycles) for
both. The bridge is then idle on both sides before either reset ends, without
counting the release synchronizer's two edges.

Modes and scan
~~~~~~~~~~~~~~

``func`` times both clocks at their periods with ``scan_en`` at 0. ``shift``
holds ``scan_en`` at 1 and runs both clocks at 10 ns. All flip-flops are
scan flip-flops except those of the reset synchronizers. Clock gates are
ICGx1 cells behind ``wcp_clock_gate``, one for each register bank with a
common enable, with ``scan_en`` as test enable. The 16 chains are 15 of
``clk`` flip-flops and one of ``hclk`` flip-flops, so no chain changes clock,
and no chain ends on a synchronizer's first stage. ASAP7 scan flip-flops have
only QN and no asynchronous reset, so the chains invert at each stage. Scan
is inserted by an odb script of the project and stitched by location after
global placement.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the synthesized area at 46% utilization (cells and
macros over the core area), with width to height 1:1.3:

=====================================  ==================================
item                                   figure
=====================================  ==================================
register files                         9 x 8.36 x 28.0 = 2,106.7 um2
RAMs                                   4 x 33.25 x 46.8 = 6,224.4 um2
standard cells, estimate               8,000 um2
core area                              (8,000 + 8,331.1) / 0.46 = 35,502 um2
width                                  (35,502 / 1.3)^0.5 = 165.3 um
height                                 1.3 x 165.3 = 214.8 um
=====================================  ==================================

The cell area is an estimate until synthesis gives it. Each further
1,000 um2 of cells adds 2,174 um2 of core. The outline is fixed at RTL
freeze. Macros take 23% of the core, so the cells fill about 29% of the area
left to them at synthesis, which leaves room for scan, the clock tree and
repair on the 512-bit buses.

Regions
~~~~~~~

==========================  ==================================================================
region                      contents
==========================  ==================================================================
east edge                   flit-queue column of the four 64x256 macros, flush with the core
                            edge, pins facing west, from the south bank 0 half 0, bank 1 half 0,
                            bank 0 half 1, bank 1 half 1, so each bit's bank mux sits between
                            two adjacent macros. The column is 4 x 46.8 = 187.2 um tall.
band west of the column     packer, flit-queue control, output register
centre                      line buffer, two columns of four data macros facing a routing
                            channel with their pins inward, byte-valid macro at the north end
                            beside the tracker
north-west quadrant         arbiter, lookup stages, CAM and tracker
west and north bands        skid buffers beside their pins
south band                  AHB slave, bridge, registers, reset synchronizers, clock roots,
                            scan ports
==========================  ==================================================================

The LEF views put all signal pins of both macros on their west edge, on M4,
with obstructions up to M4. The flit-queue macros and the east column of data
macros are placed unrotated, and the west column of data macros is mirrored
about the vertical axis. Routes on M5 and above can cross the macros, which is
how the ``lnk_*`` pins on the east edge reach the band west of the column.
Macros are placed by script from queries on their instance names. Each macro
input needs room near its pin for a few hold buffers.

Pins
~~~~

A requester port has 642 pins (1 + 1 + 2 + 46 + 512 + 64 + 12 + 4), so each of
the west and north edges carries 1,284. Requester pins use M4 and M6 on the
west edge, and M5 and M7 on the north edge, where one third of the M7 tracks
are reserved for the top level. At the pitches of the technology LEF (48 nm
on M4 and M5, 64 nm on M6 and M7), counted on the core edge:

=============================  ========  ======  =============  =====================  =====  =====
edge                           length    layers  tracks         usable tracks          pins   share
=============================  ========  ======  =============  =====================  =====  =====
west                           214.8 um  M4, M6  4,475 + 3,356  7,831                  1,284  16%
north                          165.3 um  M5, M7  3,442 + 2,582  3,442 + 1,721 = 5,163  1,284  25%
north, west of the column      132.0 um  M5, M7  2,750 + 2,062  2,750 + 1,375 = 4,125  1,284  31%
east (``lnk_*``)               214.8 um  M6      3,356          3,356                  517    15%
=============================  ========  ======  =============  =====================  =====  =====

The rest of each edge is left for routing away from the pins. Keeping the
north pins west of the flit-queue column costs little. The south edge carries
the 93 AHB pins, the 5 clock, reset and scan-enable pins and the 32 scan pins.

The reserved M7 tracks are kept free by routing blockages in a regular
vertical pattern across the whole block. Signals use M1 to M7, and power uses
M8 and M9.

Power grid
----------

The cells' M1 rails are joined by via stacks dropped from the vertical M9
straps through pads on the horizontal M8 at their crossings, on unreserved M7
tracks only. No M2 follow-pin rails are used, so M2 stays a signal layer. The
macros' M4 supply stripes are joined to the grid by separate stacks.

The grid is sized for the following power at the workload:

==========================  ========  ===================================================
load                        mW        basis
==========================  ========  ===================================================
macro clock pins            47.3      22 clock pins (two on each register file, one on
                                      each RAM) x 2 edges x 1.345 pJ x 800 MHz
macro leakage               1.7       13 x 128.9 uW, from the macros' Liberty
stated macro figures        20.8      9 x 1.2 mW + 4 x 2.5 mW
standard cells, estimate    32        about 18,000 flip-flops at about 1.1 fJ a cycle
                                      with their share of the clock tree (16 mW), and as
                                      much again for logic, data and leakage
total, estimate             102
==========================  ========  ===================================================

At the workload both flit-queue banks are accessed in each cycle, one written
while the other is read, and the line buffer in most cycles. Clock gating
therefore saves little there, and the macro figures are taken ungated. The
total draws 102 mW / 0.63 V = 162 mA. The drop budget is 3% of 0.63 V, which
is 18.9 mV on each of VDD and VSS, or an effective resistance of at most
18.9 mV / 162 mA = 0.117 ohm from the M9 straps to the worst point.

The line buffer is the densest load. Its nine register files draw
9 x 5.63 mW = 50.7 mW (80 mA), half of the block's current, through macros of
only 2,107 um2. The four RAMs draw 4 x 4.78 mW = 19.1 mW (30 mA) over
6,224 um2. The strap and stack pitch is therefore set first over the line
buffer, from the sign-off IR analysis at the workload, and relaxed elsewhere.

Timing budgets
--------------

Port paths get what the clock period leaves after the specified port delay
and the setup uncertainty:

=======================================  ==========================  ========
path                                     arithmetic                  budget
=======================================  ==========================  ========
requester input to its flip-flop         1.25 - 0.56 - 0.04          0.65 ns
flip-flop to requester output            1.25 - 0.56 - 0.04          0.65 ns
link input to its flip-flop              1.25 - 0.44 - 0.04          0.77 ns
flip-flop to link output                 1.25 - 0.50 - 0.04          0.71 ns
AHB input or output                      5.0 - 2.0 - 0.15            2.85 ns
=======================================  ==========================  ========

All outputs come from flip-flops and all inputs are captured in
flip-flops, each within a few cells of its pin. Minimum port delays are zero,
so each input also needs hold margin against the clock insertion delay at its
flip-flop.

Core paths are closed at SS with 5% OCV, uncertainty and scan flip-flops in.
The byte-valid read has 1.25 - 0.218 - 0.04 = 0.99 ns, less the capture
flip-flop's setup, from the macro's clock-to-output to the full test and the
state update in L3. The macro figure is an estimate from the typical-only
Liberty.

The block aims to close with at least 60 ps of setup slack on the CAM and
packer paths, because the ECO's raised wire capacitance falls hardest there.
If half of such a path's 1.21 ns is load-dependent and half of that load is
wire on M1 to M3, a 10% increase adds about 1.21 x 0.5 x 0.5 x 0.10 = 30 ps
(estimate), and the 6% on M4 to M7 adds less. The 60 ps target covers twice
that, so the ECO's repair can stay local.

The macros' clock pins are fed from an earlier point of the tree than the
flip-flops that drive them, to meet their 50 ps hold with few buffers. At most
35% of the cells are SLVT.

ECO
---

After the block closes, the kit update bans SLVT cells with a drive below x1
and four-input AOI and OAI cells in any Vt, and raises wire capacitance
by 10% on M1 to M3 and 6% on M4 to M7. In the installed kit this bans 90 cells:
61 SLVT cells below x1 and 39 four-input AOI and OAI cells (13 functions in
three Vt), of which 10 are in both groups.

A script derives the updated Liberty and extraction rules from the installed
kit into ``build/``. The ECO runs on the closed, routed database. It replaces
each banned instance by an allowed equivalent, either the same function at x1
or in LVT, or the AND-OR or OR-AND cell of the same inputs with an inverter.
It then repairs timing with the raised capacitance and reroutes only the
touched nets. Macros, pins and the outline stay where they are. The ECO has
a sign-off configuration of its own with the same limits, a table of what
is frozen, and the ECO targets. A list of the changed instances is handed off
with it.

Figures still to be measured
----------------------------

=================================================  ======================================
figure                                             value
=================================================  ======================================
cells and cell area at first synthesis             not yet measured
``CAM_DEPTH`` chosen                               not yet measured (64 until then)
placed instances (without fill and taps)           not yet measured
core outline                                       not yet measured (165.3 x 214.8 um
                                                   estimated above)
setup WNS and TNS at placement, SS                 not yet measured
setup slack on the CAM and packer paths, routed    not yet measured
hold WNS at FF, routed                             not yet measured
SLVT share of cells                                not yet measured
``flits_per_kcycle`` (workload run)                not yet measured
latency, link edge minus 6 (latency run)           not yet measured
smallest credit count that keeps 250 flits         not yet measured
power at the workload                              not yet measured
static IR drop, worst of VDD and VSS               not yet measured
scan chain lengths                                 not yet measured
message model, states and run time                 not yet run
pipeline model, states and run time                not yet run
=================================================  ======================================
