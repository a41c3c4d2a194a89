Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each row below is a fault shown by such a case, with its severity, the fix
and the test or run that covers it. Rows R1 to R14 come from the first review
of the plan and rows S1 to S6 from the second. Rows C1 and C2 review the two
changes to the architecture that followed (C1 the reset scheme, C2 the drain
choice). Row M1 is a fault that the protocol model of the bridge found, and
rows B1 and B2 are faults that the testbench found in the RTL. Each changed
the design, so each is listed here with the same columns.

Bench runs are named by their plusargs (``+test=NAME``). ``make model`` runs
the two Murphi models, and the sign-off checks are named as ``signoff``
reports them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A fabric reset alone clears the ``hclk`` side's request toggle while the
       ``clk`` side's copy is 1, so the core makes an access with reset-valued
       words. A core reset alone with the toggle at 1 repeats the last access
       after release.
     - serious
     - Four-phase level handshake. The ``clk`` side acts only on a request
       rise after a low seen since its reset. Each reset state is synchronized
       into the other domain, and the ``hclk`` side answers ERROR while the
       core is in reset. Each reset lasts at least 40 ns.
     - ``+test=fabric_reset``, ``+test=core_reset``, ``+test=both_resets``
       (each reset at each phase of an AHB access, an access in the first
       cycle after), ``make model`` (message model)
   * - R2
     - Every entry is open. A miss in L2 closes a victim, but L3 needs an entry
       that frees only after the victim has drained, or never with zero
       credits. The write is lost or overwrites the victim. A ninth read with
       the read queue full fails in the same way.
     - serious
     - L2 stalls, holding L1, the arbiter and ``reqN_ready``, while no entry
       is free for a miss or the read queue is full for a read. A victim is
       closed while fewer than four entries are free.
     - ``make model`` (pipeline model), ``+test=resources`` (every entry open
       with zero credits, then credits returned, read queue full)
   * - R3
     - An age close of entry E falls in the cycle in which a read in L2 saw E
       open. The read's L3 queues E again, so E drains twice, the second time
       with a reallocated line. A merge in L2 during a flush writes E open
       again.
     - serious
     - All state changes are made in L3 from one close mask a cycle,
       forwarded into L1 and L2. A close of an entry that is no longer open
       changes nothing.
     - ``make model``, ``+test=closes`` (``AGE_LIMIT`` 1 with merges and reads
       on aging lines, flush, fence and age close of one entry in one cycle)
   * - R4
     - With two flits queued, or ``lnk_ready`` low for one cycle, the packer
       writes a bank that the output is reading, on a single-port macro.
       Starting the output from a registered flit-complete flag also collides,
       and gives about 200 flits per 1,000 cycles.
     - serious
     - Each bank is arbitrated in every cycle, the output's read wins and the
       packer and drain hold. The output's first read starts from the packer's
       quarter-3 write command. The packer stops at 32 flits.
     - ``+test=workload`` (``flits_per_kcycle`` at least 250),
       ``+test=link_stress`` (5/8 duty and random drops), assertion in
       ``wcp_flit_queue`` that a read and a write never meet on a bank
   * - R5
     - A core reset alone clears the credit counter while the link layer owes
       no returns, so the first write after the reset waits forever. A reset
       in mid-flit leaves the link layer with a torn flit.
     - serious
     - ``rst_n`` also resets the link layer's transmit side, which discards a
       partial flit and grants its full credit count again.
     - ``+test=core_reset`` (reset in mid-traffic, credits granted again, the
       traffic after it checked in full)
   * - R6
     - ``rst_n`` falls between two edges. The ready flip-flop still reads 1 at
       the next edge, so a transfer completes into a skid buffer that is in
       reset, and ``lnk_valid`` hands over a quarter in the same way.
     - serious
     - First fixed by gating ready and valid with the asynchronously asserted
       reset. That gate is replaced by the scheme of S6 and C1, in which the
       ports close one edge before the logic behind them is reset.
     - ``+test=core_reset`` (reset asserted between edges with valid high on
       every port, no transfer while the logic is in reset)
   * - R7
     - Port 0 sends a write and a fence back to back. The write's entry is
       allocated in L3 after the fence has read the writer sets, so the fence
       closes nothing and port 0 stalls until ``AGE_LIMIT``.
     - serious
     - A fence is granted only when no request of its port is in L1 to L3,
       and it then closes through L3.
     - ``+test=closes`` (write then fence back to back on each port,
       completion within 200 cycles)
   * - R8
     - With the byte-valid read captured in a flip-flop, the full test falls
       in L4, and merges W2 and W3 to one entry two cycles apart lose W2's
       bytes from the mask.
     - serious
     - The byte-valid macro is written by set operations, and the full test
       uses its read data directly in L3, ORed with the masks in flight.
     - ``make model``, ``+test=merges`` (merges one, two and three cycles
       apart)
   * - R9
     - The line's last data slot falls in quarter 1, so the planned 10 cycles
       were 11, with no margin for a stage on the crossing.
     - serious
     - Latency is counted to the quarter holding the last data slot. The
       drain loads its read address from L3's close when no other write is
       ready and a credit is held (queue bypass), which gives 10.
     - ``+test=latency`` (link edge minus 6, at most 11)
   * - R10
     - A write records read slot 3 while the read in slot 3 leaves in the same
       cycle, and slot 3 is then reused by a later read of the same line. The
       entry and the read wait on each other.
     - serious
     - Dependencies are bit vectors, set from L1, cleared in L2 and L3 for
       items leaving then, and cleared whenever an item leaves.
     - ``make model``, ``+test=merges`` (reads and writes to one line while
       the drain is busy)
   * - R11
     - A partial write with metadata 1 is open. A full write with metadata 2
       to its line closes it and opens an entry that is full at once. Both
       close in one cycle, the newer can leave first, and memory keeps the
       older bytes.
     - serious
     - An entry never leaves before the entry of its line that it closed, its
       predecessor. S2 widens this to every waiting entry of the line.
     - ``make model``, ``+test=merges`` (metadata mismatch)
   * - R12
     - The macros' Liberty gives 1.345 pJ a clock edge, about 49 mW at 800 MHz
       for the 13 macros, and sign-off adds the stated 20.8 mW to that. A grid
       sized from 20.8 mW is too weak over the line buffer.
     - serious
     - The grid is sized for the sum at the workload, and macro clocks are
       gated by their enables.
     - sign-off ``power`` and ``ir`` at the workload, IR figure in the run
       record
   * - R13
     - The requester ports need at least 5,072 flip-flops and 2,536 muxes,
       not the planned 5,500 cells, so synthesis gives about 38,000 cells.
     - minor
     - Estimates corrected. ``CAM_DEPTH`` is expected near 52 and is set from
       the first synthesis.
     - first synthesis count in the run table, sign-off ``size``
   * - R14
     - M8 runs horizontally like the rails, so stacks from the rails to M8
       straps miss most rails. M2 follow-pins would put power on a signal
       layer.
     - minor
     - Stacks drop from the M9 straps through M8 pads at rail crossings, on
       unreserved M7 tracks. No M2 follow-pins.
     - sign-off ``grid`` and ``ir``, floorplan check of the reserved M7
       tracks
   * - S1
     - Entry 5 last held a full line. W1 allocates it in L3 while W2, a merge
       to the same line, reads the old all-ones word in L2. The full test
       then sees all ones, 16 valid bytes leave as a MemWr, and 48 stale bytes
       reach memory.
     - serious
     - Each mask in flight carries an allocate flag. The full test ignores the
       macro's read data when this request, or one forwarded to it, allocated
       the entry.
     - ``+test=merges`` (merge directly behind an allocation of an entry that
       last held a full line), ``make model``
   * - S2
     - A flush closes entries 10 to 40, and entry 40 holds old bytes of line A.
       A full write to A finds no open entry, so it opens entry 0 with no
       predecessor, and entry 0 leaves first. The old bytes then overwrite the
       new ones. The queue bypass has the same gap.
     - serious
     - A write that opens an entry depends on every entry of its line that is
       closed and not yet read, whatever closed it, as a chain through the
       line's tail. The bypass is allowed only for an entry with no
       dependency.
     - ``+test=resources`` (flush after a long stall, then a full write to a
       line with closed data waiting), ``make model``
   * - S3
     - After a flush of entries 10 to 40 (40 holds line A), read R1 of A, read
       R2 of B and a full write to B arrive. The write's entry waits for R2, R2
       waits behind R1, R1 waits for entry 40, and entry 40 waits behind the
       write's entry in the write queue. Nothing leaves again.
     - serious
     - Closed entries are not queued. The drain chooses any closed entry whose
       dependencies are clear, round-robin, so queue order adds no wait (C2).
     - ``+test=resources`` (the same sequence), ``make model`` (pipeline
       model, deadlock)
   * - S4
     - Port 0 accepts W to line A a cycle before port 2 accepts V to the same
       bytes. The round-robin pointer favours port 2, so V is granted first
       and W merges over it, although V was accepted later.
     - serious
     - The arbiter grants the head with the oldest handshake from an age
       matrix over the eight skid-buffer slots. Rotating priority is used only
       between handshakes of the same cycle.
     - ``+test=merges`` (same-line writes at two ports one cycle apart, with
       the pointer at the later port)
   * - S5
     - The link layer leaves reset an edge before the block and grants its
       credits at once. The block's counter is still in reset, so those
       credits are lost until the next reset, and with a small count no write
       ever leaves.
     - serious
     - ``lnk_wr_credit`` must stay low until the eighth ``clk`` edge after
       ``rst_n`` rises (Interface, Link-layer port). The block counts from its
       third edge.
     - ``+test=core_reset`` (first credit granted at the eighth edge)
   * - S6
     - A core reset alone falls at an arbitrary phase, and the asynchronous
       gate pulls ``reqN_ready`` low inside a running requester's setup
       window. Its flip-flops can disagree or go metastable, and the requester
       is not reset.
     - serious
     - Both resets are synchronized on assertion as well as release.
       ``rst_port`` clears ready and ``lnk_valid`` from their flip-flops at
       the third edge after the fall, and ``rst`` follows one edge later. The
       40 ns minimum covers these edges.
     - ``+test=core_reset`` (ready low from the third edge, reset asserted
       between edges), sign-off ``crossings`` (``rst_n`` reaches only its
       synchronizer)
   * - C1
     - Reset scheme of S6. ``rst_n`` falls just after an edge with valid high
       on every port. Ports stay open for three more edges, so transfers
       complete and are then dropped. With ``clk`` stopped, the block never
       enters reset and its outputs keep their values.
     - minor
     - Transfers before the ports close are accepted and dropped (Interface,
       Core reset). Both clocks must run during either reset (integration
       notes). No port accepts while the logic behind it is in reset, because
       ``rst`` follows ``rst_port``.
     - ``+test=core_reset``, ``+test=both_resets`` (minimum length, from a
       random start state)
   * - C2
     - Drain choice of S3. Two entries of line A are closed by one flush, the
       newer with a dependency on the older, while a closed entry of line B
       is ready in every cycle. Round-robin lets each ready entry leave within
       ``CAM_DEPTH`` choices, and the newer A entry waits for the older.
       Same-line order now rests on the dependency bits alone, with no queue
       order behind them.
     - minor
     - Each same-line wait is a dependency bit (R10, R11, S2), and the drain
       takes only entries whose bits are all clear. Each bit points to an
       earlier request, so the earliest waiting request is always eligible.
     - ``make model`` (pipeline model, order and deadlock with the drain
       choice), ``+test=resources``, ``+test=merges`` (random mixes on few
       lines with the drain busy)
   * - M1
     - A fabric reset falls during an AHB access. The held address, data and
       direction are reset, but the ``clk`` side's synchronized request lags
       the reset and is still high, so the core makes the access with
       reset-valued words.
     - serious
     - The held words are not reset by ``hresetn``. The ``clk`` side copies
       them only when the synchronized request rises, and each side waits two
       edges after its reset before it acts on its synchronizers.
     - ``make model`` (``message_bridge`` passes, ``message_held_words``
       finds the case with the old rule), ``+test=fabric_reset`` (fabric
       reset at each phase of an access, no phantom access)
   * - B1
     - Every entry is in use and credits are at zero, so writes wait in the
       skid buffers and behind the L2 stall. A flush closes only the entries
       open when it reaches the tracker. The waiting writes then open entries
       after it, and with the age close off four partial writes are never
       sent.
     - serious
     - Each flush is followed by a sweep. After 24 cycles, and once L1 to L3
       are empty or 11 requests have passed L3, every open entry is closed
       again. The Interface document states the rule (Combining). The 24-cycle
       wait assumes ``hclk`` of at least 115 MHz. With a slower ``hclk`` a
       write accepted just before the access completed can stay open, and no
       run covers that. Neither model has the sweep.
     - ``+test=resources`` (flush after every entry in use with zero
       credits), ``+test=random``
   * - B2
     - Many entries are closed and waiting to be sent, with few credits or
       the drain busy, so fewer than four are free although they will free
       themselves. The victim pointer closes newly opened entries, and writes
       that come in pairs to one line leave as two partial lines. No byte or
       order is wrong, but combining is lost and each half takes a credit and
       six slots.
     - minor
     - Victims are closed only while fewer than four entries are free or
       closed and waiting to be sent (Interface, Combining). The count is
       registered, so a victim close acts on the state of two cycles before.
     - ``+test=resources``, ``+test=random``
