Interface
=========

The WCP block takes line writes and reads from four requester ports, merges
writes to the same 64-byte line, and hands MemWr, MemWrPtl and MemRd messages
to the link layer packed into 256-byte flits, one 64-byte quarter-flit per
``clk`` cycle. Registers are reached over AHB-Lite on ``hclk``. This document
gives what is seen at the ports and registers, and is the reference for the
testbench and the reference model.

All ports are sampled and driven at the rising edge of their clock. Every
output comes from a flip-flop. Every input is captured in a flip-flop.

Ports
-----

Requester ports
~~~~~~~~~~~~~~~

There are four requester ports, ``req0_*`` to ``req3_*``, on ``clk``.

================  =====  =========  ==================================================
signal            width  direction  meaning
================  =====  =========  ==================================================
``reqN_valid``    1      in         a request is offered
``reqN_ready``    1      out        the port accepts a request in this cycle
``reqN_opcode``   2      in         0 write, 1 read, 2 fence, 3 reserved
``reqN_addr``     46     in         byte address, ``addr[5:0]`` is ignored
``reqN_data``     512    in         line data, byte ``i`` in bits ``8i+7:8i``
``reqN_mask``     64     in         byte mask, bit ``i`` enables byte ``i``
``reqN_tag``      12     in         requester's tag
``reqN_meta``     4      in         metadata field
================  =====  =========  ==================================================

A request is accepted (the handshake) at a rising edge where ``reqN_valid``
and ``reqN_ready`` are both high. Once ``reqN_valid`` is high it must stay high,
with the other inputs stable, until the handshake. ``reqN_ready`` does not
depend on ``reqN_valid`` in the same cycle.

``reqN_data`` and ``reqN_mask`` are read only for a write. A write with an
all-zero mask is legal and changes no byte, but it still opens or merges into
an entry as any other write. Only ``reqN_opcode`` is read for a fence. A
reserved opcode is accepted, dropped and counted in ``ERRORS``.

Link-layer port
~~~~~~~~~~~~~~~

===================  =====  =========  ==================================================
signal               width  direction  meaning
===================  =====  =========  ==================================================
``lnk_valid``        1      out        a quarter-flit is offered
``lnk_ready``        1      in         the link layer takes the quarter-flit
``lnk_data``         512    out        quarter-flit, byte ``i`` in bits ``8i+7:8i``
``lnk_quarter``      2      out        quarter index 0 to 3 within the flit
``lnk_wr_credit``    1      in         one write credit returned in each cycle it is high
===================  =====  =========  ==================================================

A quarter-flit is transferred at a rising edge where ``lnk_valid`` and
``lnk_ready`` are both high. Once offered, a quarter stays offered and unchanged
until it is taken. The four quarters of a flit are sent in order 0, 1, 2, 3,
and quarter 0 of the next flit follows quarter 3. ``lnk_ready`` may change in
any cycle.

Each MemWr or MemWrPtl message uses one write credit. A MemRd uses none. The
block holds at most 255 credits, so the link layer must never have more than
255 credits outstanding. After ``rst_n`` rises the block holds no credit, and
the link layer grants its full count again, one for each cycle in which
``lnk_wr_credit`` is high. ``lnk_wr_credit`` must stay low until the eighth
rising edge of ``clk`` after ``rst_n`` rises. Every credit returned from that
edge on is counted.

AHB-Lite port
~~~~~~~~~~~~~

The port is an AHB-Lite subordinate on ``hclk`` with the usual signals:
``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[31:0]`` out. ``ahb_hburst`` and ``ahb_hprot`` are not used.

A transfer is started in an address phase with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. Every access is a 32-bit word access
(``ahb_hsize`` = 2) to a word-aligned address. Each started transfer is carried
to the core clock, with ``ahb_hreadyout`` low meanwhile, and takes at most 7
``hclk`` cycles from its address phase to the edge that completes it, 5 when
the bridge is idle. Above 190 MHz the acknowledge can reach the ``hclk`` side
one edge later, which adds one cycle to each bound. The response is OKAY, or
ERROR as two cycles in the usual way, for:

- a size other than a word, or an address with ``haddr[1:0]`` not zero,
- an address at or above 0x020,
- any access while the core is in reset (see Resets).

The first two are answered on ``hclk`` without reaching the core, so their
ERROR response starts in the cycle after the address phase whatever the core
is doing. An access that ends with ERROR changes no register.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =========  ==================================================
signal         width  direction  meaning
=============  =====  =========  ==================================================
``clk``        1      in         core clock, 800 MHz
``rst_n``      1      in         core reset, active low
``hclk``       1      in         fabric clock, 200 MHz, asynchronous to ``clk``
``hresetn``    1      in         fabric reset, active low
``scan_en``    1      in         scan enable, 0 in functional use
``scan_in``    16     in         scan chain inputs
``scan_out``   16     out        scan chain outputs
=============  =====  =========  ==================================================

Both clocks run during either reset. Scan chains are inserted after synthesis.
In the RTL ``scan_out`` is held at zero.

Requests
--------

The line address of a request is ``addr[45:6]``. A line write merges by byte
mask into an open entry of the same line and the same metadata, or opens a new
entry. An entry leaves as one write message. A read is sent as its own MemRd
message and is never merged. A fence is local and is never sent.

Order
~~~~~

The order of acceptance is the order of the handshakes. Requests accepted at
different ports in the same cycle are ordered by the block, and either order
can be seen. A request to a line is never sent, and never takes effect, ahead
of a request to the same line accepted earlier.

- Two writes to one line and one metadata value merge, and where both write a
  byte, the later-accepted write's byte is sent.
- A write accepted after a read of its line is sent in a later message than the
  read, and does not merge with any write accepted before the read.
- A read accepted after a write of its line is sent after the message that
  carries that write.
- A write whose metadata differs from the open entry of its line closes that
  entry and opens a new one, which is sent after it.
- Writes and reads to different lines are sent in any order.

Combining
~~~~~~~~~

An open entry is closed, and sent as one message, when:

- its byte mask is full (all 64 bytes written),
- its age reaches the limit (see ``AGE``),
- a fence from a requester that wrote it is accepted,
- a read to its line is accepted,
- a write to its line with other metadata is accepted,
- it is chosen as a victim,
- a flush closes it,
- or at once, while ``CTRL.COMBINE_EN`` is 0: every open entry is closed,
  and each new entry at once. The setting applies to writes that reach the
  combiner after the register write, so every write accepted after the AHB
  access that cleared it is sent alone, unless ``COMBINE_EN`` is set again
  before that write reaches the combiner.

A closed entry takes no more writes. A line whose byte mask is full is sent as
MemWr, any other as MemWrPtl with a byte-enable slot. The message carries the
tag, requester and metadata of the write that opened the entry.

Victims are closed only while fewer than four entries are free or closed and
waiting to be sent. The block then closes open entries one at a time, in an
order of its own, so that an entry is free again once the victim has been
sent. The entry count that starts a victim close is taken two cycles before
the close.

Writing 1 to ``CTRL.FLUSH`` closes every entry written by a request accepted
before the AHB access that wrote ``FLUSH`` completed (the ``hclk`` edge at which
``ahb_hreadyout`` returns high). Entries of writes accepted after that edge
may be closed too: writes accepted within 24 ``clk`` cycles after that
edge, or among the next 12 writes, reads and fences accepted after those,
may still merge into such entries or have their own entries closed. A
further ``FLUSH`` access that starts before this window ends extends it to
the end of its own window. Later writes open new entries. This holds while
``hclk`` runs at 115 MHz or faster.

A write waits at the combiner's input while no entry is free, and a read
while eight reads wait to be sent. The requests behind it wait with it, and
none is lost. A write message waits for a credit. The block may
hold back a message, but it never loses or repeats one.

Fences
~~~~~~

A fence from requester N completes when every write and read that N sent before
it has left the combiner. A write has left once its entry has been read out of
the line buffer into the message register ahead of the packer, and a read once
the packer has taken it. From the fence's handshake until it
completes, ``reqN_ready`` is low, so port N accepts nothing more. The other
ports continue. The fence closes the entries of N when it reaches the
combiner, after N's earlier requests, so a write of another port accepted
after the fence's handshake may still merge into such an entry. A fence
completes within 200 cycles of its handshake when
credits are available and the link layer takes every quarter.

Latency
~~~~~~~

Edges are counted from the handshake at edge 0. With every queue empty,
credits held and ``lnk_ready`` high, a full-line write is placed in a new flit
whose quarter 1 holds its last data slot, and that quarter is written to the
flit queue by edge 11. With nothing else to place, the packer closes the flit
and writes its four quarters at consecutive edges, and the output reads the
flit one edge after the quarter-3 write. Quarter 1 of such a flit is then
transferred at the link port exactly 6 edges after its flit-queue write, so
the line's last data slot is transferred by edge 17. The testbench measures
at the link port and subtracts that offset.

Throughput
~~~~~~~~~~

The block writes one quarter-flit to the flit queue in each cycle while it has
messages to place, so it can send one flit every four cycles.
``flits_per_kcycle`` is the number of flits accepted by the link layer per
1,000 cycles, over a window of at least 4,000 cycles starting at the first
flit, with ``lnk_ready`` always high, credits returned at once and requests of
full lines offered at every port in every cycle. It is at least 250.

Flit format
-----------

A flit is 256 bytes in four quarter-flits of 64 bytes. Each quarter has four
16-byte lanes. Lane ``l`` of a quarter is ``lnk_data[128l+127:128l]``. The
slots of a flit are:

========  ======  ========================================================
quarter   lane    content
========  ======  ========================================================
0         0       flit header (bits 15:0), header slot H (bits 127:16)
0         1 to 3  generic slots G1 to G3
1         0 to 3  generic slots G4 to G7
2         0 to 3  generic slots G8 to G11
3         0 to 2  generic slots G12 to G14
3         3       credit return, CRC and FEC bytes, all zero from the block
========  ======  ========================================================

Flit header
~~~~~~~~~~~

======  ==========================================================
bits    field
======  ==========================================================
0       1, the flit carries protocol traffic
4:1     number of message headers in the flit, 1 to 15
15:5    flit sequence number, 0 for the first flit after a core reset
======  ==========================================================

Messages and slots
~~~~~~~~~~~~~~~~~~

A message is a sequence of slots: a header slot, then for MemWrPtl a
byte-enable slot, then for a write four data slots D0 to D3. A MemRd is a
header slot alone. The slots of all messages are placed in the flit's slot
order H, G1 to G14, and on into the next flit. The slots of one message are
consecutive in that order, except that the H slot never carries a byte-enable
or data slot. Where a message continues into a new flit, its H slot is empty
and the message goes on in G1. An empty slot is all zeros. Empty slots may
stand between messages, and the rest of a flit is empty when the block has
nothing more to place. No flit is sent without a message header.

A quarter holds slots of at most two messages, counting a message that
continues from the quarter before. The rest of a quarter is empty after its
second message. A message that would be the second of its quarter is started
there only if it ends within the flit, and otherwise the rest of the quarter
is empty and the message starts in the next quarter. A write whose header
would fall in G12 can likewise be held back to the next flit, which leaves
G12 to G14 empty.

Header slot (bits of the 16-byte slot, or of the 14-byte H slot counted from
bit 16 of the lane):

=======  ========  ========================================================
bits     field     value
=======  ========  ========================================================
3:0      opcode    0 empty, 1 MemWr, 2 MemWrPtl, 3 MemRd
5:4      port      requester of the read, or of the write that opened the entry
17:6     tag       tag of that request
21:18    meta      metadata of that request
61:22    line      line address, ``addr[45:6]``
111:62   zero
=======  ========  ========================================================

In a G slot bits 127:112 of a header are zero.

The byte-enable slot carries the line's byte mask in bits 63:0 (bit ``i`` for
byte ``i``), and zeros above. Data slot ``Dk`` carries line bytes ``16k`` to
``16k+15``, byte ``16k+j`` in bits ``8j+7:8j``. A byte that no write enabled
is zero.

Registers
---------

Registers are 32 bits wide, at byte addresses on ``ahb_haddr``. Bits not listed
read as zero and ignore writes. All registers are in the core clock domain and
are reset by ``rst_n``.

=======  ===============  ======  ====================================================
address  name             access  fields
=======  ===============  ======  ====================================================
0x000    ``CTRL``         rw      bit 0 ``COMBINE_EN`` (reset 1); bit 1 ``FLUSH``,
                                  writing 1 closes every open entry once, reads 0
0x004    ``AGE``          rw      bits 5:0 ``AGE_LIMIT`` (reset 16), bits 10:8
                                  ``AGE_SCALE`` (reset 4)
0x008    ``STATUS``       ro      bits 6:0 free entries, bits 11:8 reads waiting,
                                  bits 23:16 write credits held, bits 27:24 fence
                                  pending for each port, from the fence's
                                  handshake until it completes
0x00C    ``ERRORS``       rw      bits 15:0 reserved opcodes accepted, saturating
                                  at 0xFFFF. Any write clears it, and reserved
                                  opcodes of the clearing cycle count after it.
0x010    ``WRITES_SENT``  ro      write messages passed to the packer, wrapping
0x014    ``READS_SENT``   ro      read messages passed to the packer, wrapping
0x018    ``FLITS_SENT``   ro      flits accepted by the link layer, wrapping
0x01C    ``ID``           ro      bits 7:0 ``CAM_DEPTH``, bits 31:16 0x5743
=======  ===============  ======  ====================================================

Age
~~~

An age tick occurs once every 2\ :sup:`AGE_SCALE` cycles. Each open entry
counts ticks from its allocation. With ``AGE_LIMIT`` not zero, an entry closes
when its count reaches ``AGE_LIMIT``, which is between
(``AGE_LIMIT`` - 1) x 2\ :sup:`AGE_SCALE` and
(``AGE_LIMIT`` + 1) x 2\ :sup:`AGE_SCALE` + 4 cycles after the handshake of
the write that opened it, plus the cycles that this write waited at the
combiner's input. ``AGE_LIMIT`` of 0 turns the age close off.

Resets
------

The block has two resets, ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``.
Each is taken through a synchronizer in its own domain, so assertion and
release both act at clock edges. Each must be held low for at least 40 ns, so
that it spans 32 ``clk`` cycles and 8 ``hclk`` cycles, with both clocks
running.

Core reset
~~~~~~~~~~

When ``rst_n`` falls, ``reqN_ready`` and ``lnk_valid`` are low from the third
rising edge of ``clk`` after the fall, and stay low until the reset has ended.
A request accepted before that is dropped with everything else. The logic
behind the ports is reset one edge after the ports close, so no port accepts
a transfer while the logic behind it is in reset.

A core reset drops every open line, queued request, message and flit, and
returns every register to its reset value. A flit partly sent on the link is
not finished: the link layer's transmit side is reset by the same ``rst_n``
and discards it. The first flit after the reset has sequence number 0. Credits
restart at zero, as given for ``lnk_wr_credit``.

While the core is in reset, and until the AHB side has seen its release, a
pending AHB access ends with ERROR and every new access is answered with ERROR.
The core logic leaves reset at the second or third rising edge of ``clk``
after ``rst_n`` rises, and its running state, set one edge later, reaches the
``hclk`` side through two stages. An access whose address phase is at the
third rising edge of ``hclk`` after ``rst_n`` rises, or later, is answered
normally.

After ``rst_n`` rises, ``reqN_ready`` rises within 8 cycles.

Fabric reset
~~~~~~~~~~~~

A fabric reset alone resets the AHB slave and the bridge's ``hclk`` side,
from the fourth rising edge of ``hclk`` after ``hresetn`` falls. The
core keeps running with its registers and traffic. An AHB access that was in
progress when ``hresetn`` fell takes effect at most once, and no access is
made that the bus did not start. The slave leaves reset at the third rising
edge of ``hclk`` after ``hresetn`` rises, and ``ahb_hreadyout`` is high while
it is in reset. The first address phase may be given at that edge, and that
access completes normally.

Where requests meet
-------------------

====================================================  ====================================================
case                                                  outcome
====================================================  ====================================================
two writes to one line, same metadata, entry open     merged, the later-accepted write's bytes win
two writes in one cycle at two ports, one line        ordered by the block, either order can be seen
write to a line with an open entry of other metadata  the open entry is sent first, the write opens a new entry
write to a line with a closed entry waiting           a new entry, sent after the waiting one
read to a line with an open or waiting entry          the entry is sent first, then the read
write to a line with a read waiting                   a new entry, sent after the read
merge directly behind the allocation of its entry     merged, the byte mask holds only the two writes' bytes
fence with writes of its port still in the pipeline   the fence closes those entries too
flush, fence and age close of one entry in one cycle  the entry is sent once
fewer than four entries free or waiting to be sent    open entries are closed as victims, one at a time
all entries in use                                    a write waits at the combiner's input with the
                                                      requests behind it, none is lost
eight reads waiting                                   a further read waits at the combiner's input, and
                                                      the requests behind it wait with it
credits at zero                                       write messages wait, and reads continue up to the
                                                      first read that waits on a write of its line
flit queue full (``lnk_ready`` low)                   the packer and then the combiner wait
AHB write to ``CTRL.FLUSH`` with traffic              entries of requests accepted before the access
                                                      completed are closed, those of writes accepted
                                                      within the bound in Combining may be, later
                                                      writes open new ones
====================================================  ====================================================
