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

1. First review
===============

The findings are listed below, each with the testbench run (named by its
plusargs), model or check that covers it. Where a run joins several
cases, the case is named too.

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
     - The ``core_reset`` case of ``+test=resets``, with the partners
       reset too and a transfer in the first cycle after the reset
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
     - The ``ring_reset`` and ``config`` cases of ``+test=resets``, each
       after one and after two writes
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

2. Second review
================

A second reading of the plan against the requirements worked six more
cases through it. The specification had already closed two of them (R12
and R13). The other four changed the design before the late change, and the
rules are in the rxpe design specification, sections 4 to 6 and 9. Each case
has a testbench run that would show the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12
     - High
     - A misses on key K and sends a request, and the host answers it with
       the old page P0 late. K is then remapped to P1 and flushed, which
       marks A's request. B for K misses, merges with A's request and is
       written to P0.
     - A miss never merges with a marked request, and a fill serves only
       the entries waiting on its own tag (model cases C1 and C2). Both
       were in the specification already.
     - ``model/miss_protocol.m`` and ``+test=cache``
   * - R13
     - High
     - A held packet gives back its write request and completion credits at
       D3. Hits then fill the write request queue behind a low
       ``hw_awready``, the fill arrives and the replay reaches D3 with the
       queue full. Its write request is lost while its bytes are counted.
     - A replay enters L1 only when a write queue entry and a completion
       entry are free beyond those held for every header and replay from
       I0 to D3. This was in the specification already.
     - ``+test=review``, with the write queue and then the completion
       queue full when the fill arrives
   * - R14
     - High
     - In the late change, an overrun completes message 5 with an error
       while packet A of it is held. The host frees the buffer and reuses
       ID 5, and A's replay is then written into the freed buffer and
       counted in the new message.
     - An errored context encoding (length 0, count not zero) for the late
       change, free because a header with message length 0 is now
       malformed. A ``CLEAR`` register returns a context to idle after its
       held packets have drained, and its completion has status 3.
     - ``+test=review``, with a clear that waits for a held packet, and
       the late change's test plan (design specification,
       section 9)
   * - R15
     - Medium
     - Every base completion has status 0, so the status bits of the
       completion queue and its skid entries load a constant. Synthesis
       keeps the flip-flops but not the paths into them, and the late
       change would need new multiplexers in front of every entry.
     - The clear completion uses status 3, so both status bits come live
       from the count-update stage through every queue and skid entry.
     - ``+test=review``, with the status 3 record at five positions among
       successful completions behind a low ``cpl_ready``
   * - R16
     - High
     - A late packet names a deregistered buffer, and the host has no page
       for it. Without an answer its holding entry and slots are never
       freed, and two 4 KB packets stop the port. With a made-up page the
       payload lands outside the buffer and is cached.
     - ``miss_rsp_error`` on the miss response. The waiting packets are
       dropped through the discard path, uncounted, the cache is not
       written and ``ERRORS_B.FILL`` counts the response.
     - ``+test=review``, with two held 4 KB packets answered with an
       error and a third that must then be admitted
   * - R17
     - Medium
     - A hit's write to page P0 waits behind a low ``hw_awready`` while
       software flushes the cache and gives P0 to another owner. The write
       then lands in P0, and so do packets held on marked requests,
       with no status to tell software when none remain.
     - ``STATUS.FLUSHING`` stays 1 until every packet admitted before the
       flush, held ones included, is placed or dropped and every burst of
       them has its write response.
     - ``+test=review`` and ``+test=cache``, with writes stuck behind a
       low ``hw_awready`` and packets held on marked requests

3. Review of the late change
============================

The late change's specification and its ECO plan were read by a reviewer
who had no part in them and was given only the requirements and the two
specifications. Of 30 cases, seven were right as written. The rest are
listed below with the rule that settles each, which is now in the rxpe
interface specification, section 8, or the rxpe design specification,
section 9. Each behaviour row is a block of the late change's ``+test=overrun``
run (its blocks are listed in ``eco/README.rst``), and the ECO rows are
checked by the sign-off of the late change.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - Medium
     - The status 1 completion of an overrun on an idle context has no
       stated length, handle or request ID, so software cannot find the
       buffer to free.
     - The record carries the message ID, the overrun packet's request ID,
       and the expected length and handle that the check used.
     - ``+test=overrun``, overrun alone, every record bit checked
   * - R19
     - Medium
     - Offset 0xFFF000 plus 4,096 bytes wraps to 0 in 24 bits, and the
       packet is placed.
     - The sum is exact: a well-formed packet lies within one 4 KB block,
       so the last byte takes a 12-bit add on the low bits.
     - ``+test=overrun``, offset 0xFFF000 against two lengths
   * - R20
     - High
     - Followers of an errored message add their lengths, and the count
       wraps to 0, which reads as idle, so a later packet is placed into a
       freed buffer.
     - A packet of an errored context writes no context. A wrap at the
       overrun itself is stated as undetected.
     - ``+test=overrun``, follower after an overrun that would also
       complete
   * - R21
     - Medium
     - The overrun packet itself misses. The order of the miss and
       overrun rules is not stated.
     - The check is made where a packet is counted: at a hit or at its
       replay. A miss is held and requests its page as before.
     - ``+test=overrun``, overrun packet that misses while its message
       completes
   * - R22
     - High
     - The new compare lengthens the one-cycle count loop, which has no
       stated margin.
     - The last byte's add is made in L1 and registered, and the compare
       in L2 feeds a register, so the loop gains only the gating of the
       written length and the decisions. The ECO meets setup at sign-off.
     - ``+test=overrun``, overrun and followers one to three headers
       behind; sign-off of the late change, slack
   * - R23
     - Medium
     - A late packet of a completed message overruns against its own
       header and leaves the reused ID errored.
     - Such a packet is the first of a new message, as in the base. Its
       status 1 record carries its own request ID.
     - ``+test=overrun``, late packet with a new message before and after
   * - R24
     - High
     - Software reuses an ID after a status 1 completion, as the base
       transport rule allows, and the new message is dropped.
     - After status 1, software writes ``CLEAR`` once no packet of the
       message can still arrive and reuses the ID only after the status
       3 completion (also model case 1 of the errored variant).
     - ``+test=overrun``, ``CLEAR`` then a new message with the same ID;
       ``make model``
   * - R25
     - Medium
     - A ``CLEAR`` of an errored context could be dropped as a follower, or
       raise a false overrun from stale fields.
     - A clear, a duplicate and a replay served by an error response are
       never checked. The clear's record has length 0 and the kept handle.
     - ``+test=overrun``, ``CLEAR`` of an errored context with another
       message held
   * - R26
     - Medium
     - A retransmission of the overrun packet after ``CLEAR`` lands in the
       new message's buffer.
     - Overrun packets and followers insert their request IDs into the
       duplicate filter like placed packets.
     - ``+test=overrun``, retransmission while errored and after ``CLEAR``
   * - R27
     - Low
     - After a ring reset, or just after the completion, ``STATUS.OVERRUN``
       reads 0.
     - The flag is set at the decision and reaches the ring within 12
       ``ring_clk`` cycles; after a ring reset it reads 0 until the next
       refresh.
     - ``+test=overrun``, ring reset and ``STATUS`` reads
   * - R28
     - Low
     - The counters are not stated for overruns and followers.
     - Interface section 8.3 states each counter.
     - ``+test=overrun``, counters after each block
   * - R29
     - High
     - The base interface specification does not describe the late
       revision, and both revisions read the same ID.
     - Interface section 8 describes it, and ``STATUS`` bit 17 reads 1 in
       the late revision.
     - ``+test=overrun`` and every base run on the late revision
   * - R30
     - High
     - Copying whole fan-in cones of the changed registers replaces
       hundreds of timing-closed cells and exceeds the 250-cell budget.
     - The patch is found by comparing values of both netlists and mended
       where they part; nets kept by name are driven anew (design
       specification, section 9.3).
     - Sign-off of the late change: equiv, frozen and the budget goals
   * - R31
     - Medium
     - A new flag on a gated clock leaf misses its reset, and new scan
       flops break the chain files.
     - Each new register joins the leaf of the nearest register on the
       same clock source and its chain right after it; the chain table is
       written again.
     - ``+test=overrun``, core reset while idle; ``make own-checks-eco``
       (scan shift)

4. Review of release 1.2
========================

The spare-cell plan, the revision number and the metal revision (design
specification, section 13, and interface specification, section 9) were
read by a reviewer who had no part in them and was given only the
requirements and the two specifications. Of 36 cases, 24 were right as
written. The rest are listed below with the change that answers each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - High
     - A spare gate on count bit 0 of the written word, with its wire to
       the nearest island, adds 25 to 45 ps to the one-cycle count loop,
       whose worst path through that bit had 37 ps of slack. No repair may
       run in a metal change.
     - The base carries a kept OR on that bit whose second input is tied
       by a tie pair of its own (design specification, section 13.3). The
       base and the late change close timing with it, and the metal change
       moves only that input.
     - Sign-off timing of ``rxpe_metal``; the changed endpoints before and
       after in run 012's record
   * - M2
     - High
     - A touched net is routed again whole on M1 to M4, but its wiring in
       the late change's layout may reach M5 to M7, which the frozen check
       holds (23% of the signal nets there have wiring on M5 or above).
     - The change is made at the hook, so it touches only short local
       nets, and the metal stage stops if a net it changes has wiring on
       M5 or above.
     - ``flow/metal.tcl``; frozen check of ``rxpe_metal``
   * - M3
     - Medium
     - The cluster holds 120 gates, 12 of them XOR or XNOR, and six
       flip-flops. The late change as made took about 200 gates and 15
       registers, and its 12-bit add alone needs about 24 XOR cells.
     - Each island holds two XOR and two XNOR gates, so the cluster holds
       132 gates with 24 of them. The specification states that a change
       of the late change's full size also takes grid islands beyond
       45 um.
     - Run 012's spare record
   * - M4
     - Medium
     - Synthesis maps a patch onto cells that no island holds, such as
       ``AO32`` or ``OA211``, and the mapping then stops.
     - The mapping stops with the gate named. The first metal change needs
       at most one inverter. Mapping a patch onto island functions alone is
       not built, and is listed as open.
     - ``make metal-spare-case``: a full adder stops the mapping
   * - M5
     - Medium
     - A change that clocks a spare flip-flop from the nearest leaf can
       land on a gated or SRAM clock net, and leaves the whole tree out of
       the frozen check.
     - The leaf must be an ungated leaf of the register tree on the
       flip-flop's clock, and the frozen set then lists that flip-flop.
       The release allows the tree out of the frozen set only for such a
       change; the first metal change needs no flip-flop.
     - Design specification, section 13.1
   * - M6
     - Medium
     - The unused revision ties drive nothing, so the late change's sweep
       of dead logic removes them, and its reuse of nets by value can hang
       a late-change load on a revision net.
     - The tie pairs are fixed and under dont_touch from the spare stage
       on. The late change's ECO keeps their dont_touch, sweeps no cell
       under dont_touch, and reuses no net of these ties.
     - Frozen check of ``rxpe_eco``; the ID read in the metal bench
   * - M7
     - Medium
     - The patch search sees the ID change as logic to mend and could
       reuse any constant net for it.
     - The revision moves are made in a copy of the layout's netlist first,
       and the patch search starts from that copy.
     - Run 012's patch report: no change in the ring
   * - M8
     - Low
     - The fix term could reach a context through a write that is not an
       overrun's, such as the init sweep after a core reset.
     - The init sweep writes zeros through its own select, and the overrun
       register is reset; the specification states both.
     - ``+test=core_reset`` and ``+test=resets`` on the metal revision
   * - M9
     - Low
     - One tie cell ties all 49 inputs of an island under dont_touch.
     - Each island row has a tie cell of its own, 13 pins at most.
     - Sign-off electrical check
   * - M10
     - Low
     - Interface section 9.1 set aside all of the last sentence of section
       8.2, which also holds the clause on overlapping packets.
     - Only the clause on a count that wraps to 0 is set aside.
     - Interface specification, section 9.1
   * - M11
     - Low
     - After a ring reset ``STATUS`` bit 17 reads 0 until the next refresh,
       so it does not tell the revisions apart then.
     - Interface section 9.2: software reads the revision from ID, which is
       valid from the first ring cycle after either reset.
     - The metal bench's ID read
   * - M12
     - Low
     - Late-revision cases that read ID fail on the metal RTL, and a case
       that ends with an ID read does not show by itself that the count fix
       is seen.
     - Each revision's bench expects its own ID. The wrap case fails on the
       late revision at the packet after the wrap, and the ID read is
       checked on its own.
     - The metal bench on the late revision's RTL (``make
       metal-bench-late``)
