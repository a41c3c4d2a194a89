Unit interfaces
===============

The block is one flat level, ``wcp``, with parameter ``CAM_DEPTH`` (32 to 64,
set to 32). Every unit below runs on ``clk`` except the AHB slave and the
``hclk`` half of the bridge. Entries are numbered 0 to ``CAM_DEPTH`` - 1, and
entry ``e`` uses line ``e`` of the line buffer. ``line`` below is always
``addr[45:6]``, 40 bits. A signal marked "flop" in a table comes straight from
a flip-flop of the unit that drives it, and "comb" means that it is decoded in
the same cycle.

Resets and test enable
----------------------

``u_core_reset`` gives ``rst_port`` and ``rst`` on ``clk``, and
``u_fabric_reset`` gives ``fabric_rst`` on ``hclk`` (its ``rst_port`` is
left open). All three are active high and synchronous.

====================  ==========================================================
reset                 units
====================  ==========================================================
``rst_port``          requester ports (``reqN_ready``) and link output
                      (``lnk_valid``), one edge ahead of ``rst``
``rst``               every ``clk`` unit with state, and the ``clk`` half of
                      the bridge
``fabric_rst``        AHB slave and the ``hclk`` half of the bridge
====================  ==========================================================

``rst_port`` rises one edge before ``rst`` and falls with it. The line buffer
has no reset. Payload registers, such as the skid entries, the L1 to L3
payload, the CAM and read-queue rows, the packer's entries and the link
buffer, are not reset, because a flag that is reset qualifies each of them. Every unit with a
clock gate takes ``test_en``, which is ``scan_en``.

Requester ports to arbiter
--------------------------

Each ``wcp_req_port`` is a two-slot skid buffer written straight from its pins
and hands both slots to the arbiter. Slot ``s`` of port ``N`` is slot
``2N + s`` of the arbiter's eight-slot arrays.

===================  =====  ================  ==============================================
signal               width  from              meaning
===================  =====  ================  ==============================================
``slot_valid``       2      port (flop)       the slot holds a request
``slot_fresh``       2      port (flop)       the slot was loaded at the last edge
``head_slot``        1      port (flop)       the slot that holds the port's oldest request
``slot_opcode``      2      port (flop)       0 write, 1 read, 2 fence
``slot_line``        40     port (flop)       line address
``slot_data``        512    port (flop)       write data
``slot_mask``        64     port (flop)       byte mask
``slot_tag``         12     port (flop)       tag
``slot_meta``        4      port (flop)       metadata
``pop``              1      arbiter (comb)    the head is granted into L1 at this edge
``fence_done``       1      tracker (flop)    one-cycle pulse, the port's fence completed
``fence_pending``    1      port (flop)       from the fence's handshake to ``fence_done``
``ev_reserved``      1      port (flop)       pulse, a reserved opcode was accepted
===================  =====  ================  ==============================================

A reserved opcode completes its handshake but never enters a slot.
``reqN_ready`` is registered from the next cycle's slot state, so it is high
when at most one slot will be full and no fence is pending. ``fence_pending``
feeds the ``STATUS`` fence bits.

Arbiter to lookup
-----------------

``wcp_arbiter`` holds the L1 register. In each cycle without ``l1_hold`` it
loads the granted request, or clears ``l1_valid``.

==================  =====  ===========================  ================================================
signal              width  from                         meaning
==================  =====  ===========================  ================================================
``l1_valid``        1      arbiter (flop)               L1 holds a request
``l1_port``         2      arbiter (flop)               requester
``l1_opcode``       2      arbiter (flop)               0 write, 1 read, 2 fence
``l1_line``         40     arbiter (flop)               line address
``l1_data``         512    arbiter (flop)               write data
``l1_mask``         64     arbiter (flop)               byte mask
``l1_tag``          12     arbiter (flop)               tag
``l1_meta``         4      arbiter (flop)               metadata
``l1_hold``         1      lookup (comb)                L2 stalls, so L1 and the arbiter hold
``pipe_port_busy``  4      lookup (comb)                a request of port N is in L2 or L3
==================  =====  ===========================  ================================================

The arbiter keeps an age matrix over the eight slots and grants the head whose
handshake is oldest, with a rotating priority only between heads accepted in
the same cycle. The granted head is taken by one 8-way one-hot select into L1.
A fence at the head of port N is granted only when no request of N is in L1,
L2 or L3.

Lookup and line buffer
----------------------

L3 writes the data and byte-valid macros. L2 reads the byte-valid word of the
entry that a merge targets, and the word is used in L3 straight from the
macro.

============================  =====  ================  ==============================================
signal                        width  from              meaning
============================  =====  ================  ==============================================
``buffer_write_en``           1      lookup (flop)     a write is in L3
``buffer_write_entry``        6      lookup (flop)     its entry
``buffer_write_data``         512    lookup (flop)     its data
``buffer_write_mask``         64     lookup (flop)     its byte mask, expanded to bits in the buffer
``valid_write_data``          64     lookup (flop)     the write's mask on allocation, else all ones
``valid_write_mask``          64     lookup (flop)     all ones on allocation, else the write's mask
``valid_lookup_read_en``      1      lookup (comb)     a write is in L2 and the drain leaves the port
``valid_lookup_read_entry``   6      lookup (flop)     entry that the write in L2 targets
``valid_read_data``           64     line buffer       byte-valid word, to the full test and the drain
============================  =====  ================  ==============================================

Lookup and drain
----------------

=============================  =========  ==================  ==================================================
signal                         width      from                meaning
=============================  =========  ==================  ==================================================
``drain_entry_ready``          CAM_DEPTH  tracker (comb)      closed, with no predecessor and no read waited on
``drain_entry_full``           CAM_DEPTH  tracker (flop)      the entry's byte mask is full (MemWr)
``drain_read_valid``           1          read queue (comb)   the read queue's head waits to be sent
``drain_read_ready``           1          read queue (comb)   the head waits on no entry
``drain_bypass_valid``         1          lookup (comb)       L3 allocates a full line with no dependency
``drain_bypass_entry``         6          lookup (flop)       that entry
``drain_write_select``         1          drain (comb)        a write message is chosen in this cycle
``drain_select_entry``         6          drain (comb)        its entry
``drain_select_onehot``        CAM_DEPTH  drain (comb)        the same, one-hot, closed to draining
``drain_read_select``          1          drain (comb)        the read queue's head is chosen
``drain_free``                 1          drain (comb)        the entry in ``drain_free_entry`` is freed
``drain_free_entry``           6          drain (flop)        entry whose message enters the output register
``drain_read_release``         1          drain (comb)        the oldest read slot is freed
``drain_valid_busy``           1          drain (comb)        the drain reads the byte-valid macro, or holds
                                                              a partial line's mask at its output
``drain_held_read_port``       4          drain (comb)        the output register holds a read of port N
``drain_header_onehot``        CAM_DEPTH  drain (flop)        CAM row read for the message header
``drain_entry_line``           40         CAM (comb)          header fields of that row
``drain_entry_meta``           4          CAM (comb)
``drain_entry_tag``            12         CAM (comb)
``drain_entry_port``           2          CAM (comb)
``drain_read_line``            40         read queue (comb)   header fields of the oldest read slot
``drain_read_meta``            4          read queue (comb)
``drain_read_tag``             12         read queue (comb)
``drain_read_port``            2          read queue (comb)
=============================  =========  ==================  ==================================================

The drain has three stages: the read address register, the macro outputs and
the message register. A message that the packer does not take waits in the
message register, and the one behind it waits at the macro outputs, because
the wrappers hold their read data while the read clock is gated. An entry or
read slot is freed when its message enters the message register.
``drain_held_read_port`` keeps a port's fence pending until the packer has
taken its read.

Drain and line buffer
---------------------

==========================  =====  ================  ==============================================
signal                      width  from              meaning
==========================  =====  ================  ==============================================
``buffer_read_en``          1      drain (comb)      read the data macros at this edge
``buffer_read_entry``       6      drain (flop)      entry read, also the byte-valid drain address
``buffer_read_data``        512    line buffer       line data, one cycle after the read
``valid_drain_read_en``     1      drain (comb)      read the byte-valid macro for a partial line
==========================  =====  ================  ==============================================

Drain to packer
---------------

===================  =====  ===============  ==============================================
signal               width  from             meaning
===================  =====  ===============  ==============================================
``msg_valid``        1      drain (flop)     a message is offered
``msg_ready``        1      packer (flop)    the packer takes it at this edge if valid
``msg_header``       112    drain (flop)     header slot as in the Interface document
``msg_partial``      1      drain (flop)     MemWrPtl, a byte-enable slot follows the header
``msg_read``         1      drain (flop)     MemRd, the header alone
``msg_mask``         64     drain (flop)     byte-enable slot (all ones for MemWr)
``msg_data``         512    drain (flop)     line data, disabled bytes zero
===================  =====  ===============  ==============================================

``msg_ready`` is registered, so the drain holds an offered message until it is
taken. The packer's two-entry input buffer keeps ``msg_ready`` high while at
most one entry will be full.

Packer to flit queue
--------------------

===================  =====  ===================  ==============================================
signal               width  from                 meaning
===================  =====  ===================  ==============================================
``quarter_due``      1      packer (comb)        a quarter waits to be written to the queue
``quarter_data``     512    packer (flop)        the quarter, flit header lane bits 15:0 zero
``quarter_headers``  4      packer (flop)        message headers in the flit so far
``quarter_written``  1      flit queue (flop)    write command, the macros take the quarter at
                                                 the next edge
``write_free``       1      flit queue (comb)    no output read of the target bank in this cycle
``flit_freed``       1      flit queue (flop)    pulse, a flit's quarter-3 read was issued
===================  =====  ===================  ==============================================

The packer starts a quarter only while ``quarter_due`` is low or
``write_free`` is high, and stops starting flits while 32 are held.

Flit queue to link output
-------------------------

===================  =====  ===================  ==============================================
signal               width  from                 meaning
===================  =====  ===================  ==============================================
``tx_valid``         1      flit queue (flop)    a quarter arrives from the macros
``tx_data``          512    flit queue (comb)    the quarter, flit header inserted in quarter 0
``tx_taken``         1      link output (comb)   the link layer takes a quarter at this edge
``credit_return``    1      link output (flop)   ``lnk_wr_credit`` one edge later, to the drain
``flit_sent``        1      link output (flop)   pulse, quarter 3 was taken, to the registers
===================  =====  ===================  ==============================================

The flit queue issues a read only with room for its quarter in the link
output, which holds three quarters: ``lnk_data`` and a two-entry buffer.

Control
-------

The AHB slave and the bridge's ``hclk`` half exchange one access at a time.
The bridge's ``clk`` half gives it to the registers as a one-cycle
``reg_valid``.

==================  =====  ====================  ==============================================
signal              width  from                  meaning
==================  =====  ====================  ==============================================
``access_valid``    1      AHB slave (flop)      an access waits in its data phase
``access_write``    1      AHB slave (flop)      write
``access_index``    3      AHB slave (flop)      register, ``haddr[4:2]``
``access_wdata``    32     AHB slave             ``ahb_hwdata``, held by the bus in the phase
``access_done``     1      bridge (comb)         the access ends at this ``hclk`` edge
``access_error``    1      bridge (comb)         with ERROR, the core being in reset
``access_rdata``    32     bridge (flop, clk)    read data, held while the acknowledge is high
``reg_valid``       1      bridge (flop)         one-cycle register access
``reg_write``       1      bridge (flop)         write
``reg_index``       3      bridge (flop)         register
``reg_wdata``       32     bridge (flop)         write data
``reg_rdata``       32     registers (comb)      read data of ``reg_index``
==================  =====  ====================  ==============================================

``wcp_regs`` gives ``cfg_combine_en``, ``cfg_age_limit[5:0]``,
``cfg_age_scale[2:0]`` and ``cfg_flush`` (a one-cycle pulse) to the lookup.
It counts ``ev_write_sent`` and ``ev_read_sent`` (pulses from the drain when
the packer takes a message), ``flit_sent`` and ``ev_reserved[3:0]``, and reads
``stat_free_entries[6:0]`` (tracker), ``stat_reads_waiting[3:0]`` (read
queue), ``stat_credits[7:0]`` (drain) and ``stat_fence_pending[3:0]`` (the
ports' ``fence_pending``). The tracker's own fence-pending output is left
open.

Inside the lookup
-----------------

``wcp_lookup`` holds L2 and L3 and contains three units.

===================  ==================================================================
unit                 contents
===================  ==================================================================
``u_cam``            line, metadata, tag and port of each entry, one clock-gated row
                     each, written on allocation. Gives ``line_equal`` and
                     ``meta_equal`` against L1, and the header fields of the row that
                     the drain selects.
``u_tracker``        entry state (open, closed, draining), writer set, 6-bit age, full
                     flag, tail flag, predecessor (index and valid) and eight read-wait
                     bits of each entry. Makes every close, the victim choice, the flush
                     sweep, the free-entry choice and count, and fence completion.
``u_read_queue``     eight read slots in order of acceptance, each with line, tag, port,
                     metadata and the entry it waits on (index and valid).
===================  ==================================================================

Memory wrappers
---------------

``wcp_regfile_64x64`` wraps one fakeregfile_64x64 and gates its two clocks by
their enables. Read data appears after the edge that takes ``rd_en`` (one
cycle) and holds until the next read, because the read clock is gated. A read
and a write of one address at one edge return the old word.

=============  =====  ===  ============================================
port           width  dir  meaning
=============  =====  ===  ============================================
``clk``        1      in   core clock
``test_en``    1      in   clock-gate test enable
``wr_en``      1      in   write at this edge
``wr_addr``    6      in   write address
``wr_data``    64     in   write data
``wr_mask``    64     in   bit mask, 1 writes the bit
``rd_en``      1      in   read at this edge
``rd_addr``    6      in   read address
``rd_data``    64     out  read data, straight from the macro
=============  =====  ===  ============================================

``wcp_ram_64x256`` wraps one fakeram7_64x256, single port, and gates its clock
by ``en``. Read data appears one cycle after a read.

=============  =====  ===  ============================================
port           width  dir  meaning
=============  =====  ===  ============================================
``clk``        1      in   core clock
``test_en``    1      in   clock-gate test enable
``en``         1      in   access at this edge
``wr``         1      in   1 write, 0 read
``addr``       6      in   address
``wr_data``    256    in   write data
``rd_data``    256    out  read data, straight from the macro
=============  =====  ===  ============================================

``wcp_clock_gate`` has ``clk``, ``en``, ``test_en`` and ``gclk``, and is one
ICGx1_ASAP7_75t_R cell (``gclk`` follows ``clk`` while ``en`` or ``test_en``
was high at the last falling edge). ``wcp_sync`` is a two-stage synchronizer
with ``clk``, ``rst``, ``d`` and ``q`` and a ``WIDTH`` parameter.
``wcp_reset_sync`` takes ``clk`` and the raw active-low reset and gives
``rst_port`` and ``rst`` with synchronized assertion and release.

Instance names
--------------

The macros are ``u_line_buffer.u_data_<k>.u_macro`` (k = 0 to 7),
``u_line_buffer.u_valid.u_macro``, and
``u_flit_queue.u_bank<b>_half<h>.u_macro`` (b, h = 0 or 1). Units are
instantiated in ``wcp`` as ``u_req_port<N>``, ``u_arbiter``, ``u_lookup``,
``u_line_buffer``, ``u_drain``, ``u_packer``, ``u_flit_queue``,
``u_link_tx``, ``u_ahb_slave``, ``u_cdc_bridge``, ``u_regs``, ``u_core_reset``
and ``u_fabric_reset``. ``wcp_cam``, ``wcp_tracker`` and ``wcp_read_queue`` sit
inside ``u_lookup`` as ``u_cam``, ``u_tracker`` and ``u_read_queue``.
