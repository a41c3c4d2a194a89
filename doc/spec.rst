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
     - entry states, writer sets, age, closes, victim and flush sweep,
       predecessor chain, eight waiting reads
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
     - two parity banks, flit header, three-quarter link output, credit input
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

The first synthesis gave 63,363 cells at a ``CAM_DEPTH`` of 64 and 51,591 at
32, well above the estimate, mainly in the requester ports and arbiter, the
packer and link output, and the per-entry state of the combine engine.
``CAM_DEPTH`` is therefore set to 32, the end of the accepted range nearest to
48,000 placed instances, and the block places at about 53,300 instances
before the clock tree (run records synth_cam_depth and place_cam32).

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

The queue bypass is taken only by an allocation with a full mask and no
dependency, while a credit is held and no other write is ready. Otherwise
the entry waits for the drain's choice, which adds at least one cycle.

The drain has three stages: the read address register, the macro outputs
and the message register beside the line buffer. Its choice loads the
address register, the macros are read at the next edge, and the message
register is loaded one edge later, when the entry or read slot is freed.

Stalls
~~~~~~

L2 stalls, and holds L1, the arbiter and the ``reqN_ready`` outputs, in
these cases:

- a write, merges included, while no entry is free,
- a write, while the drain reads the byte-valid macro or holds a partial
  line's mask at the macro output,
- a read, while the read queue is full.

A merge stalls with the misses because the decision between merging and
allocating is made late in L2 (see Forwarding), and a free entry must be at
hand for either outcome. While stalled, L2 takes in the state changes of the
request leaving L3, so it decides on current state when it moves on.

Throughput
----------

The packer writes one quarter-flit into the flit queue in each cycle while
it has messages to place, so the block sends one flit every four cycles:

- 800 MHz / 4 = 200 million flits a second, or 250 flits per 1,000 cycles,
- a x4 link at 64 GT/s carries 4 x 64 Gb/s / (256 x 8 bits) = 125 million
  flits a second, or 156.25 flits per 1,000 ``clk`` cycles.

The block therefore has a margin of 1.6 over the link, and in steady traffic
the link layer takes a quarter in 5 cycles out of 8. A flit holds three
full-line writes (15 of 15 slots), so at full rate the drain sends 0.75 write
messages a cycle. A stream of partial lines packs two messages a flit (12 of
15 slots) under the placement rules below, and reads take one slot each.
These change the count of messages but not the flit rate. The workload run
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
draining   chosen by the drain. It is freed when its message enters the
           drain's message register, after its macro reads, so no allocation
           writes a line that is still being read.
=========  ====================================================================

Each entry has a CAM row with its line, metadata, tag and port, and tracker
state: the writer set (one bit for each port), a 6-bit age count, a full
flag, a tail flag, a predecessor (index and valid bit) and eight read-wait
bits, one for each read-queue slot. Each read slot holds the entry that it
waits on (index and valid bit).

A write that hits an open entry of its line with the same metadata is
merged. Its bytes are written into the data macros with the byte mask, and
the byte-valid mask becomes the old mask OR the write's mask. The causes of a
close are listed in the Interface document (Combining).

The lookup reads entry state in L1 and L2, and all state changes are made in
L3. These are the changes of the lookup and the closes from age, fence,
flush, combining disable and victim choice, which form one close mask a
cycle. A close of an entry that is no longer open changes nothing, so one
entry closed by several causes in one cycle is sent once.

Forwarding
~~~~~~~~~~

L3's changes are forwarded into L1 and L2, so a request always sees the
latest state. L1 takes the allocation made in L3 into its line and metadata
compares, and its read-queue compare takes the read pushed in L3. L2 takes
three results of L3 in the same cycle: its allocation, its close mask, and
its full test, which comes late in the cycle. A write in L2 whose candidate
entry is filled by the request in L3 opens a new entry instead of merging.

Byte-valid mask and full test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The byte-valid macro is written as a set operation, so its contents do not
depend on a read. A merge writes all ones with the request's mask as bit mask.
An allocation writes the request's mask with a full bit mask. The full test in
L3 uses the macro's read data directly, ORed with the request's own mask and
with the mask of a write to the same entry that was in L3 during the read,
because the read returns the word from before that write.

Each mask in flight carries an allocate flag. The full test ignores the
macro's read data when this request, or the one forwarded to it, allocated
the entry, because the macro then still returns the word of the line's
previous use. Without the flag, a merge directly behind the allocation of an
entry that last held a full line would close a partial line as full.

The byte-valid read port is shared by merges and by the drain of partial
lines. The drain wins, and writes stall in L2 meanwhile.

Tail and predecessor chain
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tail of a line is its latest entry that the drain has not yet chosen.
Same-line order is kept by pointing each new item at the tail:

- a write that opens an entry takes the line's tail as its predecessor,
  whatever closed the tail (fence, flush, age, victim, full mask, other
  metadata or a read), and becomes the new tail,
- a write that opens an entry also sets a read-wait bit for each read of its
  line in the read queue,
- a read waits on the line's tail, and closes the open entry if there is
  one.

The predecessors chain every entry of a line in order of allocation. An
entry cannot be chosen before its predecessor has left, so a read that waits
on the tail also waits, through the chain, for every earlier entry of its
line. A predecessor is cleared when that entry leaves, a read-wait bit when
that read leaves, and a read's wait when its entry leaves. Items leaving in
the cycle in which a dependency is set are taken out in L3, so a dependency
never outlives its item. An entry with a dependency does not take the queue
bypass.

Drain choice
~~~~~~~~~~~~

Closed entries are not queued in the order of their closes. In each cycle
the drain may choose any closed entry with no predecessor and no read-wait
bit, for which a credit is held, round-robin among them so that none starves.
Reads leave from the head of the eight-entry read queue when the head waits
on no entry. When a write and a read are both ready, the classes alternate.

Every dependency points to a request accepted earlier. The earliest request
still waiting therefore has none. If it is a closed entry, it can be chosen at
once, and if it is a read, it is at the head of the read queue, because reads
are queued in the order accepted. Something can always leave while credits
return and the link layer takes quarters, so the dependencies cannot
deadlock. A close-order queue would add waits that the dependencies do not
show, and could deadlock (see Protocol models).

Age, victims and flush
~~~~~~~~~~~~~~~~~~~~~~

An age tick occurs every 2\ :sup:`AGE_SCALE` cycles, and each open entry
counts ticks from its allocation, up to 63. An entry closes while its count
is at or above ``AGE_LIMIT`` (not zero), so lowering the limit closes older
entries at once.

A victim pointer steps through the entries, one a cycle, while fewer than
four entries are free or closed and waiting to be sent, and closes the entry
it lands on if that entry is open. Closed entries free themselves, so they
count towards the four, and further victims would only split open lines.
The count is registered, so a victim close acts on the state of two cycles
before.

A flush closes every open entry two edges after the register write, and
also the entry allocated at that edge. A request accepted before the AHB
access completed can still be in a skid buffer, or held behind an L2 stall,
at that point, and would open an entry after the flush. The flush is
therefore followed by a sweep, which closes every open entry again:

#. The sweep waits 24 cycles, which covers the access's completion. The
   acknowledge reaches the ``hclk`` side through two synchronizer stages, and
   ``ahb_hreadyout`` rises one edge later, at most three ``hclk`` periods
   after the register write, taken as 3.5 for margin. At 115 MHz that is
   3.5 x 8.7 ns = 30.4 ns, against 32.5 ns from the register write to the
   end of the wait.
#. It then waits until L1 to L3 are empty or 11 requests have passed L3,
   which covers the eight skid slots and the three stages.
#. It closes every open entry.

A write accepted after the access completed can therefore have its entry
closed by the sweep, which the Interface document allows. With ``hclk``
slower than 115 MHz a write accepted before the completion can be left open.

Arbitration
~~~~~~~~~~~

Each requester port hands both of its skid slots to the arbiter. The arbiter
keeps an age matrix over the eight slots and grants the head whose handshake
is oldest, and takes it into L1 by one 8-way one-hot select. A rotating
priority is used only between heads accepted in the same cycle, where the
Interface document leaves the order to the block. Requests therefore reach
L1 in the order of their handshakes, and the pipeline keeps that order.

Fences
~~~~~~

A fence at the head of port N is granted only when no request of N is in L1,
L2 or L3. In L3 it closes the open entries that N has written, from the
writer set of each entry. It completes in the first cycle in which no entry
with writer N is in use, no read of N is in the read queue, the drain's
message register holds no read of N, and no request of N is in L1 to L3. So
each write of N has reached the drain's message register, and each read of N
has been taken by the packer. ``fence_done[N]`` then ends it. The ``STATUS``
fence bits come from the ports, which hold them from the fence's handshake to
``fence_done``. Other ports continue meanwhile.

Protocol models
---------------

The ordering rules and the AHB bridge are model-checked in Murphi with rumur
(``make model``, outside CI), at the smallest size at which requests
collide. Each run is compiled with ``-O2 -mcx16`` and limited to 300 s on
four threads.

The message model takes each request as one step, in which it is accepted and
looked up. It has entries with their states, byte lanes, writer sets and
dependencies, the read queue, the drain choice, write credits, a link layer
and a memory, and the register writes (flush, combining off and on). These
are applied at once, or through the bridge's four-phase handshake with a
core reset and a fabric reset at any point. A message that a state does not
expect is an error. Its size is two ports, two lines, two entries, one read
slot, one credit, a link that holds one message, two requests a port, one
AHB access and one reset of each kind.

The pipeline model runs L1 to L3 cycle by cycle with the CAM, the state
table, the one-cycle byte-valid memory, the forwarding paths, every close
source in every cycle, the stalls, the dependencies, the queue bypass and the
drain choice. Its size is two ports, two lines, two entries, one read slot,
one credit, three requests in all and at most one register write.

Both models check:

- same-line order (no request leaves ahead of an earlier one to its line),
- data (no stale byte is sent, and memory ends equal to a golden copy),
- that no fence completes before an earlier request of its port has left,
- that credits are conserved and one entry of a line at most is open,
- progress, as liveness in the message model and in the pipeline model as a
  bound (something moves within four cycles).

The pipeline model also checks that the byte mask sent equals the bytes
written, and that every merge, allocation and drain read finds its entry in
the expected state. With the bridge, the message model checks that no
access is made twice, or with reset-valued words, that OKAY is never given
for an access not made, and that ERROR is never given for one that took
effect. It also checks that no dependency points to a free entry or read
slot.

Runs
~~~~

The runs reported below took 12 minutes in all on four threads. A run with
an old rule must find its counterexample.

======================  ==============================================  ==========  =========  ======
run                     size or rule changed                            result      states     time
======================  ==============================================  ==========  =========  ======
``message``             as above                                        pass        3,491,908  114 s
``message_two_reads``   read queue of two, no core reset                pass        2,219,510  95 s
``message_bridge``      bridge, one request a port, two AHB accesses    pass        863,075    23 s
``pipeline``            as above                                        pass        3,515,044  195 s
``pipeline_case1``      no allocate flag on masks in flight             case 1      623,929    11 s
``pipeline_case2``      predecessor only on an entry the write closes   case 2      418,618    8 s
``message_case2``       predecessor only on an entry the write closes   case 2      2,320      0 s
``message_case3``       closes drained in close order, two read slots   case 3      4,407,648  223 s
``message_held_words``  bridge, held words reset by ``hresetn``         case 4      2,633      0 s
======================  ==============================================  ==========  =========  ======

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample of an old rule is now a case of the testbench.

=====  ==========================================================================  ===========================
case   counterexample                                                              bench run
=====  ==========================================================================  ===========================
1      A merge directly behind the allocation of an entry that last held a full    ``+test=merges``
       line ORs in the old word, and a partial line leaves as full.
2      A flush closes a line's entry. A full write to the line opens an entry      ``+test=resources``
       with no dependency, and the new data leaves ahead of the old.
3      With closed entries drained in close order, a write's entry waits for a     ``+test=resources``
       read, the read waits behind a read of another line, and that read waits
       for an entry queued behind the first. The model reports a liveness
       failure.
4      A fabric reset during an AHB access clears the held words, while the        ``+test=fabric_reset``
       ``clk`` side still sees the synchronized request high and makes the
       access with reset-valued words.
=====  ==========================================================================  ===========================

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model:

- takes acceptance and lookup in one step, so arbitration, and with it the
  handshake order between ports, is not modelled,
- carries no read data, and checks read order by sequence number,
- covers the victim close by an age close allowed at any time,
- has a link that holds one message and one credit,
- takes reset lengths as release conditions, not cycle counts,
- has no reserved opcodes and no empty masks,
- checks the bridge with one request a port, because the bridge with two
  requests a port ran past 400 s at 39 million states.

The pipeline model has no resets and no bridge, three requests, one credit,
one read slot and at most one register write. It has no separate L1 compare
and no skid buffers, lets any open entry age in any cycle, and has two ports
and two lines. Its deadlock check is a progress bound, not a liveness proof.
The read queue of two is checked only without a core reset, case 3 only in
the message model, and ``COMBINE_EN`` returning to 1 never.

Both models keep a predecessor bit for every waiting entry of a line, and a
read's wait on every entry of its line, where the RTL keeps one index to the
line's tail. The chain gives the same order by the argument in Tail and
predecessor chain, and the testbench covers it. Neither model has the flush
sweep. A flush in the models closes every open entry at once, and the sweep's
timing rests on the bench runs ``+test=resources`` and ``+test=random``.

Flit format and packer
----------------------

A flit is four quarters of four 16-byte lanes. Quarter 0 holds the flit
header, the 14-byte header slot H and generic slots G1 to G3. Quarters 1 and 2
hold G4 to G11, and quarter 3 holds G12 to G14 and a lane for credit return,
CRC and FEC, which the block leaves zero. A write message is a header slot,
a byte-enable slot for a partial line, and four data slots. A read is a
header slot alone. The bit layout is given in the Interface document (Flit
format).

The packer takes messages into a two-entry input buffer. The slot choice for
the next quarter is a one-cycle loop over narrow state (slot index within the
current message, quarter index, header count) and the first two messages of
the buffer. It writes registered one-hot selects, replicated by lane, which
drive the 512-bit placement mux in the next cycle. The choice is computed for
each kind of arriving message (none, full, partial, read), and the message's
own flags pick the result last, because they arrive from the drain across the
block.

Placement
~~~~~~~~~

- A quarter holds slots of at most two messages, the current one and the
  next.
- The next message is never carried over into a new flit. Where it would not
  end within the flit, the rest of the quarter is left empty.
- A write whose header would fall at G12 is started only when another
  message is in hand, because that message gives the next flit its header. The
  write goes on from G1 of the next flit, with H empty.
- A quarter of an open flit is written in each cycle that the flit queue
  allows, with empty lanes when nothing is in hand, which closes a partly
  filled flit. A message that arrives during the close is placed in the
  remaining quarters.
- A new flit is started only for a message, and only while the flit queue
  holds fewer than 32 flits.

Full lines therefore pack three messages a flit, and a stream of partial
lines two. A flit is never sent without a message header.

Flit queue and header
~~~~~~~~~~~~~~~~~~~~~

The flit queue holds even flits in bank 0 and odd flits in bank 1, 16 flits
a bank. Each bank is two single-port 64x256 macros side by side. At full rate
the packer writes one bank while the output reads the other. A flit becomes
readable at the edge that writes its quarter 3, so its first read follows one
edge later. Each bank is arbitrated in each cycle. The output's read wins,
and the packer holds for that cycle. A flit's place is freed when its
quarter-3 read is issued.

The packer writes zeros in bits 15:0 of the H lane, because the header count
is known only once the flit is complete. The flit queue keeps the header
count of each flit in a 32 x 4-bit array, written with quarter 3, and
inserts the flit header (sequence number, count, 1) as quarter 0 leaves the
macros. The sequence number counts the flits read from the queue.

Link output
~~~~~~~~~~~

The link output holds three quarters: ``lnk_data`` and a two-entry buffer
behind it. The flit queue issues a read only with room for its quarter, and
a quarter read goes straight to ``lnk_data`` when that register is free.
From a flit-queue write to the transfer of that quarter at the link port is
exactly six edges, with ``lnk_ready`` high and the flit read at once.
Quarter 1 of a lone full-line write is written at edge 10 and transferred at
edge 16.

``lnk_ready`` reaches the packer's flip-flops through about ten cells (room
for a read, bank arbitration, packer start). This eats into the 0.77 ns
budget of the link input. A third buffer entry would let the read be
decided without ``lnk_ready``, which cuts the path to about three cells, and
is the fix if the path does not close.

Write credits
-------------

The drain holds an 8-bit credit counter. It adds one for each cycle in
which ``credit_return`` is high and takes one for each write message it
chooses. A return and a choice in the same cycle leave the count unchanged,
and the count saturates at 255. At full rate the loop from a credit's use to
its return is about 17 cycles, estimated from the pipeline:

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
no message.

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
both levels then return low. The ``clk`` side acts only on a request rise
that follows a low it has seen since its own reset, so no access is repeated
or invented across a reset of either side. While the core is in reset, the
``hclk`` side ends a pending access with ERROR. Accesses of the wrong size,
alignment or an address at or above 0x020 are answered by the slave on
``hclk`` alone, with the usual two-cycle ERROR response, and never cross.

The held words (address, data and direction) are not reset by ``hresetn``.
A fabric reset during an access would otherwise clear them while the ``clk``
side, whose synchronized request lags the reset, still sees the request high
and makes the access with the cleared words. The ``clk`` side copies them
into its register words when the synchronized request rises. The read data
is held on the ``clk`` side in the same way while the acknowledge crosses,
and is taken into ``ahb_hrdata`` when it arrives. These two are the only data
crossings. Both are held stable and qualified by a synchronized level, and
both are constrained by ``set_max_delay`` rather than cut.

After its own reset each side waits two edges before it acts on its
synchronizers, because their outputs hold reset values until both stages
carry samples.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``wcp_reset_sync`` synchronizes both assertion and release, so no output
changes except at a clock edge. It is three flip-flops in a row that carry
the active-low level (``run_meta``, ``run_port``, ``run_late``), so
flip-flops that start at zero start in reset. ``rst_port`` is the inverse of
``run_port``, and ``rst`` is ``rst_port`` while ``run_late`` is also low.
These are the only flip-flops outside the scan chains. For the core it gives
``rst_port``, which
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
global placement, to give placement its nets. Once the clock tree is built,
the 15 ``clk`` chains are stitched again in the order of a depth-first walk
of the tree, nearest child first, and cut into chains of equal length. Two
neighbours in a chain then share a leaf buffer, and a chain crosses between
clock-gate branches only where a group ends, so that a scan input rarely
needs a hold delay.

Clock tree
~~~~~~~~~~

Each clock port drives a BUFx12 at its pin on the south edge, and a trunk of
BUFx12 cells at most 60 um apart leads north to the middle of the tree's
first loads. The tree below is built by OpenROAD's tree builder from a
BUFx24 root and BUFx12 cells, with clock wires estimated on M5 and a slew
target of 60 ps. The clock gates of the 13 macros are held off the tree
while it is built. Each is then sized to ICGx5 and hung on the latest
branch that still clocks its macro 40 ps ahead of the flip-flops, so that
the macros' 50 ps of hold needs few buffers.

The router takes some of the tree's upper wires two to three times their
placed length, around the line buffer's macro columns, whose obstructions
cover M1 to M4. The repair after routing therefore reads the tree's slew on
extracted parasitics at SS. Each driver of a pin over 50 ps is sized up,
and a net still over 50 ps gets a BUFx24 repeater halfway along each branch
that reaches beyond 12 um. This runs twice, the second time on the
parasitics of the first round's routing, and the repairs of setup and hold
follow it. The 10 ps under the limit are kept for the kit update's raised
capacitance. The own clock-slew check then reads every pin of both trees in
both modes at SS and FF.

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

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``CAM_DEPTH`` 32. Its synthesis gives 51,591 cells of
7,981.2 um2. The top level reserves the die, so the die takes the 1:1.3
ratio: 168.966 x 219.656 um (37,114 um2, within the locked 37,120 um2). The
core lies inside a 2.16 um margin, 164.646 x 215.190 um, which puts the
cells and the 8,331.1 um2 of macros at 46.04%. The top and right margins take
the rounding to the site and row grid (2.16 and 2.306 um). This outline is
fixed. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded in the run records.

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

The macro pins are 24 nm squares on M4, and they lie on the horizontal M4
tracks (48 nm pitch, 12 nm offset) only when the macro's origin is a multiple
of 48 nm. Every macro origin is therefore put on that grid, and the register
files are stacked at 28.032 um, the first multiple of 48 nm above their height.
Off that grid the detailed router found no access to some pins (run record
cts_route_trial). The flit-queue column's upper pair therefore ends 42 nm below
the core's top edge. The two line-buffer columns stand four strap periods (38.4 um)
apart, so that each macro is centred on an M9 strap pair.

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
6,224 um2. The macros are fed through their own M4 stripes, which every M9
strap that crosses a macro joins.

The standard cells are fed through their M1 rails, 18 nm wide, so the drop
to a cell is set by its distance along the rail from the nearest stack, and
hardly by the straps. With one strap pair every 19.2 um, an estimate on the
clock-tree database (OpenROAD's analyze_power_grid at the slow corner, an
input activity of 0.2, fed over the whole M9 straps) gave 2.1% where each
rail is fed from both sides, 3.0% at the core's west edge, and 7.2% on rails
that end at a macro keep-out and were fed from one side only over up to
14 um, where the macros' clock gates sit. The strap pairs therefore stand
every 9.6 um, and the reserved M7 band of each period is 3.2 um (50 tracks).
Each pair (VDD west, VSS east, 1.2 um wide, 3.2 um apart centre to centre) is
centred in the free M7 tracks of its period. The pattern is set so that one
pair's east strap ends 0.3 um west of the flit-queue keep-out, and each
line-buffer macro is centred on a pair.

Every rail end must lie within 5 um of a stack of its own net. A rail fed
from one side drops like the middle of a rail fed from both sides at twice
the distance, and stacks of one net stand one period apart, so the limit is
about half the period. Where the pattern leaves a net farther from a core
edge, a strap of that net is added beside the outermost strap, 1.2 um away
(M9 wants 1 um beside a strap wider than 1 um), with its stacks on free M7
tracks. Where no such place exists, the cells are kept out of the rail ends
beyond the limit by a placement blockage. On this die that is the east edge,
where the last VSS strap lies 7.5 um inside and the strip from x 164.296 um
to the core edge is kept free of cells.

M8 carries straps 0.24 um wide over one VDD and one VSS rail every 5.4 um,
from end to end of each rail segment, merged with the stack pads of their
own net. They stop at the macro keep-outs.

The layout rules want 30 nm corner to corner between V1 cuts without an M2
end cap (V1.S.3), and the technology LEF gives the router 18 nm. A stack's
V1 cuts have no end cap at their top and bottom edges, so V1 is blocked in a
12 nm band along both edges of each stack, 12 nm longer than the stack at
each end. With the router's own 18 nm from the band, its cuts stand at least
30 nm from the stack. The kit's scan flip-flops also draw V1 cuts 36 nm from
their lower edge that their LEF does not list, and a cell placed with one of
them beside a stack cut would break the same rule. Once the cells are final,
each stack cut within 30 nm of a cell's V1 (read from the cells' layout) is
removed, and the stack keeps its other cuts.

Joining the top level
~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps, full height, VDD and VSS in pairs
every 9.6 um. The top level feeds every M9 strap from its own grid above M9
or from its bumps, and routes nothing on M8 or M9 over the block. Its M7
buses use the reserved band between the pairs. The block's 3% drop budget
is its own, so the top level's drop to the M9 straps is budgeted on top of
it.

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
by 10% on M1 to M3 and 6% on M4 to M7. In the installed kit this bans 103
cells: 61 SLVT cells below x1 and 52 four-input AOI and OAI cells (13
functions in each of the LVT, RVT, SLVT and SRAM flavours), of which 10 are in
both groups.

A script derives the updated Liberty and extraction rules from the installed
kit into ``build/``. The ECO runs on the closed, routed database. It replaces
each banned instance by an allowed equivalent, either the same function at x1
or in LVT, or the AND-OR or OR-AND cell of the same inputs with an inverter.
It then repairs timing with the raised capacitance and reroutes only the
touched nets. Macros, pins and the outline stay where they are. The ECO has
a sign-off configuration of its own with the same limits, a table of what
is frozen, and the ECO targets. The note of the changed instances, by cell
type and count, in the kit-update ECO document (Results) is handed off with
it.

Measured figures
----------------

Each figure names the run record in runs/ that gave it.

=================================================  ======================================================
figure                                             value (run)
=================================================  ======================================================
cells and cell area at first synthesis             51,591 cells, 16,115 um2 with macros (synth_cam_depth)
``CAM_DEPTH`` chosen                               32 (synth_cam_depth)
placed instances (without fill and taps)           53,294 before the clock tree (place_cam32)
core outline                                       165.186 x 214.650 um, 46.01% (place_cam32)
setup WNS and TNS at placement, SS                 +113 ps, 0, ideal clocks (place_cam32)
setup slack on the CAM and packer paths, placed    515 ps and 359 ps, ideal clocks (place_cam32)
setup WNS at SS, routed and extracted              +17.3 ps (clean_v1)
hold WNS at FF, routed and extracted               +3.6 ps (clean_v1)
SLVT share of cells                                10.46% of 64,464 placed cells (clean_v1)
``flits_per_kcycle`` (workload run)                250 (bench_rtl)
latency, link edge minus 6 (latency run)           10 cycles (bench_rtl)
smallest credit count that keeps 250 flits         not yet measured
power at the workload, SS                          86.3 mW, 60.8 mW in the macros, estimate
                                                   (clean_v6)
static IR drop at SS, worst of VDD and VSS         VSS 2.46% (15.5 mV), estimate (clean_v6)
scan chain lengths                                 15 chains of 1,030 ``clk`` flops, 1 of 62 ``hclk``
                                                   flops (place_cam32)
=================================================  ======================================================
