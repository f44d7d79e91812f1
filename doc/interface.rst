.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------

==========================================
rxpe interface specification
==========================================

The receive placement engine (rxpe) takes packets of one 400 GbE port on an
AXI4-Stream ingress, drops duplicates, translates each packet's buffer
address and writes the payload to host memory at its byte offset with one
AXI4 burst per packet. Packets of a message may arrive in any order. A
message completes when the bytes counted for it equal its expected length,
and a 128-bit completion is then issued. This document states what is seen
at the ports and registers, completely enough to verify the block from.

1. Clocks and resets
====================

The block has two clocks, which are asynchronous to each other.

=============  ===========  =============================================
Clock          Period       Domain
=============  ===========  =============================================
``clk``        0.909 ns     Every port except the ring ports
``ring_clk``   5.0 ns       ``ring_in_*``, ``ring_out_*``
=============  ===========  =============================================

In functional operation either clock may run slower than its period,
provided a ``ring_clk`` period lasts between 3 and 8 ``clk`` periods.

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized in its own domain and resets that domain synchronously, so a
reset takes effect within three cycles of its clock and ends three cycles
after the input rises. At power-on both resets must be held low together
for at least three ``ring_clk`` cycles, so that neither domain leaves reset
while the other still holds its power-on state.

1.1 Core reset
--------------

While the core domain is in reset, every valid and ready output of the core
ports is low: ``ing_tready``, ``hw_awvalid``, ``hw_wvalid``, ``hw_bready``,
``cpl_valid``, ``miss_req_valid`` and ``miss_rsp_ready``. The partners on
the ingress, host write, completion and miss interfaces must be reset by
the same ``rst_n``, as AXI requires, so no transfer is left half done across
a core reset. All packets, contexts, filter entries, cache entries, held
misses and counters are lost.

After the reset ends, the block clears the duplicate filter, the context
table and the translation cache (the init sweep, 256 cycles) and waits for
the configuration from the ring node. ``ing_tready`` stays low until both
have happened. ``STATUS.READY`` then reads 1. The ring domain keeps running
through a core reset, and the ring's status and counter registers hold their
last values until the core refreshes them (section 6.3).

1.2 Ring reset
--------------

A ring reset returns the ring registers to their defaults. Frames that
arrive during it are lost, and ``ring_out_valid`` is low. The core keeps
running with the configuration it holds. When the ring domain leaves reset,
the ring node sends its whole configuration (the defaults) to the core, so
the core's copy again matches the ring's registers.

1.3 Pass-through
----------------

The pass-through bus has no reset. ``pt_out`` equals ``pt_in`` delayed by
exactly two ``clk`` cycles, in reset too.

2. Ports
========

Every port is registered at the boundary. Inputs go straight into a
register and outputs come straight from one. The ring inputs are the
exception: a frame passes the node in one ``ring_clk`` cycle, so
``ring_in_*`` reaches the ``ring_out_*`` registers through the node's decode
and read logic, within the 2.0 ns budget on each side. Ready outputs are
registered too. Every valid and ready pair follows the AXI handshake: a
transfer takes place at a ``clk`` edge where both are high, and a partner
needs no room beyond what its ready shows.

The ports are listed by interface, with the edge of the block that each
interface leaves from.

====================  =====  ===  =====  ========================================
Port                  Width  Dir  Edge   Use
====================  =====  ===  =====  ========================================
``clk``               1      in   N      Core clock
``rst_n``             1      in   N      Core reset, asynchronous, active low
``ing_tvalid``        1      in   W      Ingress beat valid
``ing_tready``        1      out  W      Ingress beat ready
``ing_tdata``         512    in   W      Payload, byte 0 in bits 7:0
``ing_tkeep``         64     in   W      Not used (the header's length governs)
``ing_tlast``         1      in   W      Last beat of a packet
``ing_tuser``         160    in   W      Header, read on the first beat only
``hw_awvalid``        1      out  E      Write address valid
``hw_awready``        1      in   E      Write address ready
``hw_awaddr``         48     out  E      Burst address, 64-byte aligned
``hw_awlen``          8      out  E      Beats in the burst minus one
``hw_awsize``         3      out  E      Always 6 (64 bytes)
``hw_awburst``        2      out  E      Always 1 (INCR)
``hw_wvalid``         1      out  E      Write data valid
``hw_wready``         1      in   E      Write data ready
``hw_wdata``          512    out  E      Write data
``hw_wstrb``          64     out  E      Write strobes
``hw_wlast``          1      out  E      Last beat of a burst
``hw_bvalid``         1      in   E      Write response valid
``hw_bready``         1      out  E      Write response ready
``hw_bresp``          2      in   E      Write response
``cpl_valid``         1      out  E      Completion valid
``cpl_ready``         1      in   E      Completion ready
``cpl_data``          128    out  E      Completion record (section 5)
``miss_req_valid``    1      out  E      Translation request valid
``miss_req_ready``    1      in   E      Translation request ready
``miss_req_handle``   16     out  E      Buffer handle
``miss_req_page``     3      out  E      2 MB page of the buffer, offset[23:21]
``miss_req_tag``      4      out  E      Request tag
``miss_rsp_valid``    1      in   E      Translation response valid
``miss_rsp_ready``    1      out  E      Translation response ready
``miss_rsp_tag``      4      in   E      Tag of the request answered
``miss_rsp_page``     27     in   E      Physical 2 MB page, address bits 47:21
``miss_rsp_error``    1      in   E      No translation exists for the request
``pt_in``             576    in   N      Pass-through bus in
``pt_out``            576    out  S      Pass-through bus out
``ring_clk``          1      in   N      Ring clock
``ring_rst_n``        1      in   N      Ring reset, asynchronous, active low
``ring_in_valid``     1      in   N      Ring frame valid
``ring_in_data``      48     in   N      Ring frame
``ring_out_valid``    1      out  N      Ring frame valid, to the next node
``ring_out_data``     48     out  N      Ring frame, to the next node
``scan_en``           1      in   S      Scan shift enable, 0 in functional mode
``scan_in``           17     in   S      Scan chain inputs (16 on clk, 1 on ring_clk)
``scan_out``          17     out  S      Scan chain outputs
====================  =====  ===  =====  ========================================

3. Ingress
==========

3.1 Header
----------

The header is carried on ``ing_tuser`` with the first beat of each packet.
``ing_tuser`` of later beats is ignored. The fields are placed as follows.

================  ==========  ===================================================
Field             Bits        Use
================  ==========  ===================================================
Message ID        9:0         Context entry
Request ID        41:10       Duplicate filter key
Byte offset       65:42       Offset of the payload in the message buffer
Message length    89:66       Expected bytes of the message
Buffer handle     105:90      Translation key, with offset[23:21]
Packet length     118:106     Payload bytes of this packet
Reserved          159:119     Ignored
================  ==========  ===================================================

A header is well formed when its packet length is 1 to 4,096, its message
length is not zero and the packet lies within one 4 KB-aligned block of its
buffer (offset[11:0] + packet length <= 4,096). A header that is not well
formed is malformed. A message length of zero is excluded because an open
context never has a zero length (section 4.3).

3.2 Beats
---------

A packet is the beats from its first beat up to and including the beat with
``ing_tlast``. Byte k of the packet is byte k mod 64 of beat k / 64.
A well-formed packet of length L takes N = ceil(L / 64) payload beats, and
the header's length governs:

* Beats after the N-th up to ``ing_tlast`` are discarded.
* When ``ing_tlast`` comes on a beat before the N-th, the packet is padded
  to N beats with beats whose bytes carry no strobes at the host.

Either case adds one to ``ERRORS_A.LENGTH``, and the packet is otherwise
handled as its header states. The beats of a malformed packet are consumed
up to ``ing_tlast`` and discarded.

3.3 Admission
-------------

``ing_tready`` can be low at any cycle, before or within a packet, and the
partner must hold the beat until it is taken. A packet is admitted at the
handshake of its first beat. The block admits a packet only when it can
finish it without stalling: free payload buffer slots for all its beats, and
a free holding entry, write request slot and completion slot for it and for
every packet admitted earlier that has not yet been decided. A packet never
waits after its first beat has been taken. Back-pressure on
any output therefore shows as a low ``ing_tready``. No packet is admitted
while ``CTRL.ENABLE`` is 0, during the init sweep, or from the arrival of
a ``FLUSH`` write at the core until the cache has been cleared. A packet
whose first beat was taken is always finished.

The payload buffer holds 128 beats. Payload of packets that wait for a
translation stays in it, so while held packets fill it, later packets wait
at ingress until a translation response arrives.

With every lookup a hit and every output ready, one header and one beat are
taken in every cycle. This holds also when every packet completes a message,
provided ``CTRL.MAX_BURSTS`` is at its reset value and each write response
comes at most 7 cycles after the earliest cycle that AXI allows, the cycle
after both the address handshake and the last W beat of its burst. With
the earliest responses a packet holds its completion queue entry for 17
cycles from the handshake of its first beat until ``ing_tready`` can take
the first beat that reuses it, and the queue's 24 entries cover that with
7 to spare. With each response d cycles after the earliest and d above 7,
such packets are taken at 24 in every 17 + d cycles.

3.4 Queue credits
-----------------

Two queues stand between the decisions and the host write and completion
ports. Every admitted packet holds an entry of each from the handshake of its
first beat until its decision, whether or not the decision uses it, and keeps
the entries that its decision uses. The queues are listed below.

=====================  =======  ===========================================  ==========================================
Queue                  Entries  Entry taken                                  Entry freed
=====================  =======  ===========================================  ==========================================
Write request queue    16       At the decision of each packet or replay     When the burst has moved into the address
                                that is placed, and of each one dropped as   output register and the read of its
                                a duplicate or after ``miss_rsp_error``      payload has started. For a dropped
                                                                             packet, when the entries ahead of it have
                                                                             moved on and the release of its slots has
                                                                             started
Completion queue       24       At the decision that produces a completion,  At the handshake of the completion on
                                of a message or of a ``CLEAR``               ``cpl_valid`` and ``cpl_ready``
=====================  =======  ===========================================  ==========================================

The address output register holds two bursts, the older of them on
``hw_aw*``. A burst moves into it only while fewer than ``CTRL.MAX_BURSTS``
bursts have moved in and still wait for their write response. With
``hw_awready`` low and the W channel flowing, 18 placed packets can therefore
be decided before the write request queue is full. The completion queue
includes the completion output register, so 24 completions can be produced
while ``cpl_ready`` is low.

A packet is decided in the fourth cycle after the cycle in which its first
beat is taken, later by one cycle for each cycle that it waits behind a
translation response, a replay or a clear. A malformed packet is decided in
the cycle after its first beat is taken. In cycle c, let F be the free
entries of a queue, counting every entry taken and freed before cycle c. The
queues allow a first beat in cycle c + 1 when, in cycle c, F of each queue is
larger than the sum of the following:

* the packets whose first beat was taken in cycle c or earlier and which are
  decided in cycle c or later,
* the replays and clear operations that have started and are decided in
  cycle c or later,
* one while a held packet is ready to replay or a clear waits to start.

``ing_tready`` is 1 for a first beat when the queues, the payload slots, the
holding entries and the other conditions of section 3.3 all allow it. Within
a packet, ``ing_tready`` does not depend on the queues.

When no other packet, replay or clear is undecided, a packet that waits one
entry short is therefore taken as follows. A completion handshake in cycle k
frees its entry for cycle k + 1, and ``ing_tready`` rises in cycle k + 2. A
``hw_aw`` handshake in cycle k lets the next burst move into the address
output register in cycle k + 1, and provided the read of that burst's payload
has started, its entry is free in cycle k + 2 and ``ing_tready`` rises in
cycle k + 3.

4. Packet processing
====================

Packets are decided one at a time in the order of their first beats, except
that a packet that misses in the translation cache is decided again later
(its replay, section 4.4). Each decision sees the effect of every earlier
decision, so two packets of one message, one filter set or one cache set
behave as if processed strictly one after the other.

4.1 Decision
------------

Each admitted packet is handled by the first rule below that applies.

#. Malformed. Dropped, ``ERRORS_A.MALFORMED`` plus one. Not placed, not
   counted, and its request ID is not inserted in the filter.
#. Duplicate. Its request ID is one of the last 512 inserted (section 4.2).
   Dropped, ``DUPLICATES`` plus one. Not placed and not counted.
#. Miss. No translation for (handle, offset[23:21]) is cached. The request ID
   is inserted, and the packet is held (section 4.4). At its replay it is
   placed and counted as a hit, or dropped when its request was answered
   with ``miss_rsp_error``.
#. Hit. The request ID is inserted, the packet is placed (section 4.5) and
   counted (section 4.3). ``PACKETS`` plus one.

4.2 Duplicate filter
--------------------

The filter has 128 sets of four ways. A request ID R uses set R[6:0] and
tag R[31:7]. R is a duplicate when a valid way of its set holds its tag. An
insert writes the tag into the set's oldest way (first-in, first-out per
set) and marks it valid. After the init sweep every way is invalid. A
sequence of distinct IDs therefore keeps exactly the last 512 when they are
spread evenly over the sets, and in general the last four of each set.

4.3 Message contexts
--------------------

There are 1,024 contexts, one per message ID. A context holds a byte count,
an expected length and a buffer handle, and is idle when count and length
are both zero (as after the init sweep). When a packet of length L is
counted:

* For an idle context, the expected length and handle are taken from the
  packet's header. Otherwise the stored ones are used, and the header's
  message length and handle are not looked at.
* The new count is count + L, modulo 2^24.
* If the new count equals the expected length, a completion is produced for
  the message (section 5) and the context becomes idle. Otherwise the new
  count, the length and the handle are stored.

The base revision does not check that a packet lies within its message. A
count that passes the length does not complete, and the message stays open.
Message IDs are reused only after completion, which is the transport's
rule.

4.4 Translation misses
----------------------

The translation cache holds 1,024 mappings, four ways of 256 sets, from
(handle, page) to a physical page, where page is offset[23:21]. The set is
{handle[4:0], page}. A miss takes a holding entry, and its payload stays in
the payload buffer. There are MISS_DEPTH + 4 holding entries (MISS_DEPTH is
4 in this build), and the tag of a request is the index of its entry.

* The first miss on a key sends one request on the miss port with its entry
  index as ``miss_req_tag``.
* A later miss on a key that already has an unmarked request outstanding
  waits for that request and sends none. A miss never waits for a marked
  request (see the flush below), so a key can have one marked and one
  unmarked request outstanding.
* A response names the tag of an outstanding request. Its page serves the
  packets waiting on that request only, and is written into the cache unless
  the request was outstanding when a flush started (a marked request).
* A response whose tag names no outstanding request is dropped and adds one
  to ``ERRORS_B.FILL``.
* A response with ``miss_rsp_error`` set says that no translation exists. It
  is not written into the cache, the packets waiting on its request are
  dropped at their replay (not placed and not counted, and their payload is
  discarded), and it adds one to ``ERRORS_B.FILL``. ``miss_rsp_page`` is
  ignored. The message of such a packet stays open, because its bytes are
  never counted, until a ``CLEAR`` (section 4.7).
* Each held packet is then replayed. It is placed with the response's page
  and counted at its replay, as a hit would be, and ``PACKETS`` adds one. Its
  request ID is not looked up again.

Packets held on one request are replayed in the order of their first
beats. The order between packets of one key that wait on a marked and on an
unmarked request is free.
How replays interleave with the decisions of newer packets is free. Whether a
packet decided while a response arrives for its key hits or is held and
served by that response is free as well, and in both cases it is placed with
the response's page. For a response with ``miss_rsp_error``, such a packet
is either dropped with the packets waiting on the request or sends a request
of its own, and which of the two is free.

The responder must answer every request exactly once, in any order and with
any delay. Replacement in a cache set is round-robin over the four ways, by
one counter for the whole cache that advances at every fill write.

A write of the ``FLUSH`` register clears the translation cache. Requests
outstanding at that time are marked, and their responses serve the packets
waiting on them but are not cached. Packets decided after the flush miss
and send new requests. A packet is placed with the mapping current at its
lookup or a newer one, so packets looked up before a flush can still be
written with the old page until every marked request has been answered.

``STATUS.FLUSHING`` tells software when the old mappings are out of use. It
is 1 from the time the write reaches the core until all of the following
hold:

* the cache has been cleared,
* every packet admitted before the write reached the core has been placed or
  dropped, including the packets held on marked requests,
* every burst decided up to the last decision of those packets has its
  write response.

A ``CLEAR`` that reaches the core while a packet of the second condition is
still held extends that condition to the packets admitted before the
``CLEAR``, and can extend it to those admitted in the next 8 ``clk`` cycles.
The bit falls, as read on the ring, within 13 ``ring_clk`` cycles after they
all hold.

When ``FLUSHING`` falls, no write that uses a mapping removed by the flush is
outstanding or still to come. Because of the crossing (section 6.3), the bit
is valid from 24 ``ring_clk`` cycles after the ``FLUSH`` frame was executed,
or after the end of the core reset for a ``FLUSH`` executed during one, and
a read before then can return 0.

4.5 Host write
--------------

A placed packet of length L at offset O in a buffer translated to physical
page P is written by one burst:

* ``hw_awaddr`` = {P, O[20:6], 6'b0}
* ``hw_awlen`` = ceil((O[5:0] + L) / 64) - 1, at most 63
* ``hw_awsize`` = 6 and ``hw_awburst`` = 1

Beat j of the burst carries bytes ``hw_awaddr`` + 64 j to + 64 j + 63. Byte
b of beat j holds packet byte k = 64 j + b - O[5:0], and its strobe is 1
when 0 <= k < L and packet byte k came from a received beat (not padding).
Bytes without a strobe carry no defined data. An unaligned packet therefore
takes one more beat at the host than it brought in.

Bursts are issued in the order of the decisions that placed them, and all
use one ID, so write responses return in that order. W beats follow the
bursts in the same order, and a burst's W beats can come before its
address. At most ``CTRL.MAX_BURSTS`` bursts are outstanding, counted from
the address handshake to the response handshake, and further addresses
wait. A burst that moved into the address output register before a lower
value reached the core is still sent, so the count can exceed the new value
until responses return. ``hw_bready`` is 1 whenever the core is out of
reset. A response other than OKAY adds one to ``ERRORS_B.WRITE`` and is
otherwise treated as OKAY.

4.6 Hit latency
---------------

A hit packet's ``hw_awvalid`` rises at most 10 ``clk`` cycles after the
handshake of its first beat, when ``hw_awready`` is high and no earlier
burst's address is waiting.

4.7 Clearing a context
----------------------

A write of the ``CLEAR`` register returns one context to idle, so that its
message ID can be used again for a message that will not complete, such as
one whose packets were dropped for lack of a translation. The write names
the message ID in its data bits 9:0, and bits 31:10 are ignored. The clear
is carried out as follows.

#. Every packet admitted before the write reached the core is decided
   first, and a packet of it that is held is replayed and placed or dropped
   before the clear. Whether a packet admitted later is decided before or
   after the clear is free. Packets keep being admitted meanwhile.
#. The context becomes idle.
#. A completion with status 3 is produced (section 5). It carries the
   message length and handle that the context held, which are zero for a
   context that was already idle, and request ID 0. It is released by the
   rule of section 5, so when it is sent, every burst of the packets decided
   before the clear has its write response.

Once the packets admitted before it are decided, the clear takes the next
slot of the header stages ahead of fills and replays, so it is carried out
while traffic goes on. A packet of the message decided after the clear
opens the context again as the first packet of a new message. Only one
clear is carried out at a time. Software writes ``CLEAR`` again only after
the completion of the previous one has arrived. Whether a ``CLEAR`` written
earlier is carried out is free, and when it is, it produces its own
completion. A ``CLEAR`` that reaches the core while an earlier one has not
yet started replaces it.

5. Completions
==============

A completion is produced at the decision that completes a message, and is
sent once every burst issued up to and including that decision has its
write response. Completions leave in the order they were produced. The
record is laid out as follows.

================  ==========  ===================================================
Field             Bits        Value
================  ==========  ===================================================
Message ID        9:0         From the completing packet, or of the ``CLEAR``
Status            11:10       0 for success, 3 for a cleared context. Codes 1
                              and 2 are reserved
Message length    35:12       The context's expected length
Buffer handle     51:36       The context's handle
Request ID        83:52       Of the packet that completed the message, 0 for a
                              cleared context
Reserved          127:84      Zero
================  ==========  ===================================================

6. Register ring
================

6.1 Frames
----------

The ring is a daisy chain of nodes on ``ring_clk``. Every frame that
arrives with ``ring_in_valid`` high leaves on ``ring_out_*`` exactly one
``ring_clk`` cycle later. A frame is laid out as follows.

=========  =======  =============================================================
Field      Bits     Use
=========  =======  =============================================================
Write      47       1 for a write, 0 for a read
Done       46       Set by the node that executed the frame
Hops       45:40    Nodes still to pass before the target
Address    39:32    Register address
Data       31:0     Write data, or the read data filled in by the target
=========  =======  =============================================================

A node leaves a frame with Done set unchanged. A frame with Done clear and
Hops not zero leaves with Hops less one. A frame with Done clear and Hops
zero is executed: a write updates the register, a read puts the register's
value in Data, and the frame leaves with Done set and all other fields as
they were. A write to a read-only or unused address is ignored, and a read
of an unused address returns zero.

6.2 Registers
-------------

The registers are 32 bits wide and live in the ring domain.

=======  ==============  ====  ============  ===========================================
Address  Name            Type  Reset         Fields
=======  ==============  ====  ============  ===========================================
0x00     ID              RO    0x5250_0001   [31:16] block, [15:0] revision
0x01     CTRL            RW    0x0000_2001   [0] ENABLE, [13:8] MAX_BURSTS
0x02     FLUSH           WO    0             Any write clears the translation cache
0x03     STATUS          RO    0             [0] READY, [1] FLUSHING, [31:16] reserved
0x04     PACKETS         RO    0             Packets placed
0x05     DUPLICATES      RO    0             Duplicates dropped
0x06     MISSES          RO    0             Requests sent on the miss port
0x07     COMPLETIONS     RO    0             Completions produced
0x08     ERRORS_A        RO    0             [15:0] MALFORMED, [31:16] LENGTH
0x09     ERRORS_B        RO    0             [15:0] FILL, [31:16] WRITE
0x0A     CLEAR           WO    0             [9:0] message ID of a context to clear
=======  ==============  ====  ============  ===========================================

``STATUS.FLUSHING`` is defined in section 4.4. ``ERRORS_B.FILL`` counts the
responses on the miss port that placed nothing, because their tag named no
outstanding request or ``miss_rsp_error`` was set.
``CTRL.MAX_BURSTS`` takes 1 to 32, and 0 or a value above 32 acts as 32.
Unused CTRL bits read 0. A read of ``FLUSH`` or ``CLEAR`` returns 0.
``PACKETS`` to ``COMPLETIONS`` wrap at 2^32, and the 16-bit error counters
stop at 0xFFFF. A core reset clears them. ``PACKETS``, ``DUPLICATES`` and
``COMPLETIONS`` count at the decision, ``MISSES`` when the request enters
the miss port's output register, ``ERRORS_A`` at the beat that shows the
error, ``ERRORS_B.WRITE`` at the write response and ``ERRORS_B.FILL`` when
the response is handled, which can wait while a flush clears the cache.
Each counts within 5 ``clk`` cycles of that event. The reserved STATUS bits
read 0.

6.3 Crossing
------------

A write of CTRL, FLUSH or CLEAR reaches the core within 12 ``ring_clk``
cycles of the frame's execution, and a new CTRL value takes effect at the
ports within that time. A FLUSH or CLEAR write is lost when a ring reset
comes before it has reached the core, and must then be repeated. A core
reset clears the cache and the contexts anyway, and its effect on FLUSH
and CLEAR writes depends on the ``ring_clk`` cycle in which the frame is
executed, as listed below.

=======================================  ===========================================
Frame executed                           Effect after the core reset
=======================================  ===========================================
Before the cycle in which ``rst_n``      None: no sweep, no ``STATUS.FLUSHING`` and
falls                                    no completion
In that cycle or one of the next three   Either carried out, a CLEAR with its status
                                         3 completion, or none
Later, during the reset or after it      Carried out once the reset has ended
=======================================  ===========================================

A CLEAR of the middle row never blocks a later one, since a later CLEAR
replaces it if it has not yet started (section 4.7). The table holds when
a core reset starts at least 12 ``ring_clk`` cycles after the previous one
ended. A write executed between two core resets that are closer than that
can be carried out after the second.

The status and counter registers are copies that the core refreshes
continuously, so a read returns values that the core held at most 12
``ring_clk`` cycles before the read, and never waits for the core.

7. Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains 0 to 15
are on ``clk`` and chain 16 is on ``ring_clk``. ``scan_en`` must be 0 in
functional operation.

8. Late revision
================

The late revision adds an overrun check to the base revision. Everything
not named in this section is as in sections 1 to 7. The ID register is the
same in both revisions, and ``STATUS`` bit 17 reads 1 in the late revision
and 0 in the base, so that software can tell them apart.

8.1 Overrun
-----------

A packet is an overrun when its offset plus its packet length exceeds the
expected length that section 4.3 would use for it: the context's, or the
header's for an idle context. A packet that ends exactly at the expected
length is not an overrun. The sum is exact, because a well-formed packet
lies within one 4 KB block (section 3.1).

The check is made where section 4.3 counts a packet, that is at a hit or at
the replay of a held packet. A packet that misses is held and sends its
request as in section 4.4, and is checked at its replay. A duplicate, a
replay served by ``miss_rsp_error`` and a ``CLEAR`` are never checked.

An overrun is neither placed nor counted, and its payload is discarded. It
produces one completion with status 1, also when its count would have
reached the expected length. The context then becomes errored: expected
length 0, with the count plus the overrun's length, and its handle kept
(the header's, for an idle context).
``STATUS`` bit 16 (OVERRUN) is set at the decision.

8.2 Errored context
-------------------

A packet of an errored context is dropped like an overrun, with no
completion, and the context is left as it is. An errored context stays so
until a ``CLEAR`` of its message ID returns it to idle (section 4.7). The
``CLEAR`` waits for the held packets as in the base revision and then always
takes effect, and its completion has status 3, message length 0 and the
handle that the context held.

After a completion with status 1, software must write ``CLEAR`` for that
message ID once no packet of the message can still arrive, and must not
reuse the ID before the completion with status 3. This replaces the
reuse rule of section 4.3 for errored messages. A ``CLEAR`` written while
packets of the message still arrive gives no defined outcome for them.

A packet of a message that has already completed is taken as the first
packet of a new message with the same ID, as in the base revision, and can
therefore overrun against its own header. Its status 1 completion then
carries its own request ID (section 8.3), which tells the two messages
apart. Overlapping packets whose counts pass the expected length without an
overrun are not detected, and neither is a count that wraps to exactly 0
at an overrun, which leaves the context idle instead of errored.

8.3 Completion and registers
----------------------------

A status 1 completion carries the message ID, the request ID of the overrun
packet, and the expected length and handle that the check used. It is sent
once every earlier burst has its write response, like any completion.

The counters treat the late revision's drops as shown below.

============  =================================================================
Counter       Overrun and packets of an errored context
============  =================================================================
PACKETS       Neither is counted
DUPLICATES    Neither is counted; their request IDs enter the duplicate
              filter like those of placed packets, so a retransmission of
              either is a duplicate
MISSES        A request sent for either, before its replay, is counted
COMPLETIONS   The status 1 completion is counted
============  =================================================================

``STATUS.OVERRUN`` is sticky: only a core reset clears it. A ring read
returns the core's flag as it stood at most 12 ``ring_clk`` cycles before
the read (section 6.3), so a read made later than that after the status 1
completion returns 1. After a ring reset the bit reads 0 until the core
next refreshes the ring's copy.

9. Metal revision
=================

The metal revision is a change of the late revision made in the metal
layers alone. Everything not named in this section is as in the late
revision, ``STATUS`` bit 17 included.

9.1 Errored count
-----------------

An overrun always leaves its context errored, whatever its count. The
errored context holds expected length 0 and the count plus the overrun's
packet length, modulo 2^24, ORed with 1. An overrun whose count plus length
wraps to exactly 0 therefore leaves count 1, and the next packet of that
message is dropped as a packet of an errored context (section 8.2), where
the late revision took it as the first packet of a new message. The
clause of section 8.2 on a count that wraps to exactly 0 does not apply to
this revision.

9.2 ID register
---------------

The ID register reads ``0x5250_0002``. Its low 16 bits are the revision:
1 in the base and the late revision, 2 in the metal revision. Software
tells the revisions apart by ID, which is valid from the first ring cycle
after either reset. ``STATUS`` bit 17, like bit 16, reads 0 after a ring
reset until the core next refreshes the ring's copy (section 6.3).

