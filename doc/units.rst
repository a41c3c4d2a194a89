Unit interfaces
===============

The block is one flat level, ``wcp``, with parameter ``CAM_DEPTH`` (32 to 64,
64 planned). Every unit below runs on ``clk`` except the AHB slave and the
``hclk`` half of the bridge. Each unit takes ``rst``, an active-high synchronous
reset from ``wcp_reset_sync``. The requester ports and the link output also
take ``rst_port``, which rises one edge before ``rst`` and falls with it, and
clear ``reqN_ready`` and ``lnk_valid`` with it. Every unit takes ``test_en``
(``scan_en``) for the test enable of its clock gates.

Entries are numbered 0 to ``CAM_DEPTH`` - 1, and entry ``e`` uses line ``e``
of the line buffer. ``line`` below is always ``addr[45:6]``, 40 bits.

Requester ports and arbiter to lookup
-------------------------------------

``wcp_arbiter`` holds the L1 register. In each cycle without ``l1_hold`` it
loads the granted request, or clears ``l1_valid``.

==================  =====  ===========================  ================================================
signal              width  from                         meaning
==================  =====  ===========================  ================================================
``l1_valid``        1      arbiter (flop)               L1 holds a request
``l1_port``         2      arbiter (flop)               requester
``l1_opcode``       2      arbiter (flop)               0 write, 1 read, 2 fence (never 3)
``l1_line``         40     arbiter (flop)               line address
``l1_data``         512    arbiter (flop)               write data
``l1_mask``         64     arbiter (flop)               byte mask
``l1_tag``          12     arbiter (flop)               tag
``l1_meta``         4      arbiter (flop)               metadata
``l1_hold``         1      lookup                       L2 stalls: L1 and the arbiter hold
``pipe_port_busy``  4      lookup                       a request of port N is in L2 or L3
``fence_done``      4      tracker (one-cycle pulse)    the fence of port N has completed
==================  =====  ===========================  ================================================

A fence at the head of port N is granted only when no request of N is in L1,
L2 or L3. From a fence's handshake until ``fence_done[N]``, ``reqN_ready`` is
low. The arbiter grants the head whose handshake is oldest, and uses a
rotating priority only between heads accepted in the same cycle.

Drain to packer
---------------

===================  =====  ===============  ==============================================
signal               width  from             meaning
===================  =====  ===============  ==============================================
``msg_valid``        1      drain (flop)     a message is offered
``msg_ready``        1      packer (flop)    the packer takes it at this edge if valid
``msg_header``       112    drain (flop)     header slot as in the interface
``msg_partial``      1      drain (flop)     MemWrPtl: a byte-enable slot follows the header
``msg_read``         1      drain (flop)     MemRd: the header alone
``msg_mask``         64     drain (flop)     byte-valid mask (byte-enable slot)
``msg_data``         512    drain (flop)     line data, disabled bytes zero
===================  =====  ===============  ==============================================

``msg_ready`` is registered, so the drain must hold an offered message until
it is taken.

Link side
---------

``wcp_link_tx`` captures ``lnk_wr_credit`` in a flip-flop beside its pin and
passes it as ``credit_return`` (one credit in each cycle it is high) to the
drain, which holds the credit counter. It also gives ``flit_sent``, a pulse for
each flit whose quarter 3 the link layer took.

Registers
---------

``wcp_regs`` gives ``cfg_combine_en``, ``cfg_age_limit[5:0]``,
``cfg_age_scale[2:0]`` and ``cfg_flush`` (a one-cycle pulse) to the lookup and
tracker. It counts ``ev_write_sent`` and ``ev_read_sent`` (pulses from the
drain), ``flit_sent`` and ``ev_reserved[3:0]`` (pulses from the ports), and
reads ``stat_free_entries[6:0]``, ``stat_reads_waiting[3:0]``,
``stat_credits[7:0]`` and ``stat_fence_pending[3:0]``.

Memory wrappers
---------------

``wcp_regfile_64x64`` wraps one fakeregfile_64x64 and gates its two clocks by
their enables. Read data appears after the edge that takes ``rd_en`` (one
cycle), and a read and a write of one address at one edge return the old
word.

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
``rst_port`` and ``rst`` as above, with synchronized assertion and release.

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
