.. ----------------------------------------------------------------------
.. design_review.rst  Review findings on the architecture plan
.. ----------------------------------------------------------------------

==========================================
Design review
==========================================

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. Each
finding was checked against the plan, the plan was fixed as stated below,
and no requirement was eased. A later change to the architecture is
reviewed in the same way and adds its rows here.

The findings are listed below, each with the testbench run (named by its
plusargs), model or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Short all-hit packets arrive while ``cpl_ready``, ``hw_awready`` or
       the write responses are held low. Admission checked only slots and
       holding entries, so headers reached D3 with no room for their write
       request or completion and were lost.
     - Admission also reserves a write request entry and a completion entry
       for each header from I0 to D3. Back-pressure reaches ``ing_tready``,
       and no stage after I0 stalls.
     - ``+test=backpressure``, with long back-pressure on every output at
       once
   * - R2
     - High
     - A header states 16 beats and ``ing_tlast`` comes on beat 7, after the
       count and a 16-beat burst were committed at D3. The burst waits for
       beats that never come or takes the next packet's, and surplus beats
       leak slots until admission stops.
     - The header's length governs. Ingress discards surplus beats, pads a
       short packet with zero-strobe beats and records either case in
       ``ERRORS_A.LENGTH``.
     - ``+test=lengths``, followed by normal traffic that must pass
   * - R3
     - High
     - A 4 KB duplicate writes 64 slots and is dropped at D3, and nothing
       reads those slots again. Two such duplicates stop the port for good.
     - A packet dropped at D3 hands its slot chain to a discard path, which
       returns the slots to the free list.
     - ``+test=lengths``, with duplicates and malformed headers of every
       length, then a full-buffer packet that must be admitted
   * - R4
     - High
     - Request IDs 0x005, 0x006 and 0x085 arrive back to back. The third
       reads set 5 on the edge that writes it while the single bypass holds
       the second, so a retransmission is later counted twice or a new
       packet is dropped.
     - The filter's set read-modify-write has the same two bypasses as the
       context, matched on the set index and carrying the replacement
       pointer.
     - ``model/header_pipeline.m`` and ``+test=collisions``, at
       distances 1, 2 and 3
   * - R5
     - High
     - Eight misses on one key are filled at once, and their replays go
       ahead of a hit waiting in I0. The hit's write request leaves after
       14 cycles, or 18 at ``MISS_DEPTH`` 12, against a limit of 10.
     - Admission is decided before the ingress handshake, and fills and
       replays take L1 at most every other cycle while a header waits.
       Latency counts from the handshake of the first beat.
     - ``+test=misses``, which fills ``MISS_DEPTH`` misses at once, and
       ``hit_latency_cycles`` of every run
   * - R6
     - High
     - The north macro row held 10 register files and 4 RAMs, 150.5 um of
       macros plus eight 12 um channels, so 246.5 um in a 225 um core.
       Widening the core to fit gives 43% utilization.
     - Context banks 4 to 7 move to the south row. The rows are about
       189 um and 184 um long, with the count-update logic between the two
       halves of the context table.
     - Floorplan run, with channels checked against track counts, and the
       floorplan check script
   * - R7
     - High
     - In the late change an overrun packet completes its message without
       a burst. A completion released by its own write response is then
       not released, and the completion port stops.
     - Each completion records the number of bursts issued up to its
       decision, its own included, and is released once that many
       responses have returned.
     - ``+test=ordering``, with completions and later duplicates
       among slow write responses
   * - R8
     - High
     - A core reset arrives after 20 of a burst's 64 W beats. The burst
       stays open and the next packet's beats join it at the old address,
       and a stale write response wraps the outstanding count.
     - ``rst_n`` also resets the partners on the ingress, host write,
       completion and miss interfaces, as AXI requires (rxpe design
       specification, section 7.3).
     - ``+test=core_reset``, with the partners reset too and a transfer in
       the first cycle after the reset
   * - R9
     - High
     - A flush passes a key's set while its miss is outstanding. The fill
       then writes the old mapping back, and later packets hit on it.
     - A flush marks every outstanding request, and a marked fill serves
       its waiting packets but is not cached. A fill whose tag names no
       waiting entry is dropped and counted.
     - ``model/miss_protocol.m`` and ``+test=cache``, with a flush between
       a miss and its fill
   * - R10
     - Medium
     - With a toggle handshake, a core reset alone after two configuration
       writes leaves the core on defaults while the ring shows the written
       values. After one write it reloads them, so the outcome depends on
       the parity of earlier writes.
     - A four-phase handshake, idle at both ends after either reset, and a
       whole configuration transfer whenever either domain leaves reset.
     - ``+test=ring_reset`` and ``+test=config``, each after
       one and after two writes
   * - R11
     - Medium
     - With four of ``MISS_DEPTH`` entries reserved for the headers from I0
       to D3, one held miss at ``MISS_DEPTH`` 4 slows hits to three in four
       cycles. Two held 4 KB packets take all 128 slots, and no later
       packet is admitted.
     - The holding store has ``MISS_DEPTH`` + 4 entries. Held payload is
       limited to 128 beats, and what later packets see then is stated in
       the rxpe design specification, section 5.4.
     - ``+test=misses``, with ``MISS_DEPTH`` misses held while hits flow,
       and the buffer filled with held payload
