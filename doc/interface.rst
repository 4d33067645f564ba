cluster_icache interface
========================

This document gives what is seen at the ports and in the architectural
registers of ``cluster_icache``, cycle by cycle, fully enough to verify the
block from. The organisation and pipeline behind it are in the specification
(doc/specification.rst).

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. "Cycle n" is the clock
period that ends with the edge at which inputs of cycle n are sampled. Outputs
change only after an edge. A transfer on a valid/ready port completes in a
cycle in which both are high.

Ports
-----

==================  =====  ===  ====  ====================================================
Port                Width  Dir  Edge  Function
==================  =====  ===  ====  ====================================================
``clk``             1      in   S     clock
``rst_n``           1      in   S     reset, active low, synchronous
``scan_enable``     1      in   S     scan shift enable; 0 in functional mode
``scan_in``         8      in   S     scan chain inputs
``scan_out``        8      out  S     scan chain outputs; 0 until the chains are stitched
``fetchN_valid``    1      in   W     request valid (N = 0 to 3)
``fetchN_ready``    1      out  W     queue can accept a request; registered
``fetchN_addr``     40     in   W     byte address; bits 4:0 are ignored
``fetchN_warp``     8      in   W     warp ID, returned with the response
``respN_valid``     1      out  E     response valid
``respN_hit``       1      out  E     1: data holds the chunk; 0: miss, the core replays
``respN_warp``      8      out  E     warp ID of the request
``respN_data``      256    out  E     the 32-byte chunk, byte 0 in bits 7:0
``l2_req_valid``    1      out  N     L2 request valid
``l2_req_ready``    1      in   N     hub accepts the request
``l2_req_line``     33     out  N     line address (address bits 39:7)
``l2_fill_valid``   1      in   N     refill beat or configuration packet valid
``l2_fill_config``  1      in   N     1: configuration packet; 0: refill beat
``l2_fill_line``    33     in   N     line address of the beat
``l2_fill_beat``    2      in   N     chunk number of the beat within its line
``l2_fill_data``    256    in   N     beat data, or the packet's fields
==================  =====  ===  ====  ====================================================

Outputs are zero when they carry nothing: ``respN_hit``, ``respN_warp`` and
``respN_data`` are zero whenever ``respN_valid`` is low, ``respN_data`` is zero
on a miss, and ``l2_req_line`` is zero whenever ``l2_req_valid`` is low.

The response ports have no backpressure. The refill channel has no
backpressure either, and carries at most one beat or packet a cycle.

Fetch
-----

Outside reset, ``fetchN_ready`` is high in a cycle exactly when the queue
holds fewer than four requests at the start of that cycle. A request is
written into its queue at the end of the cycle of its transfer, and is a queue
head from the next cycle on.
A core may lower ``fetchN_valid``, or change its request, while
``fetchN_ready`` is low. Only the cycle of the transfer counts.

Each port's responses come back in the order of its requests. A request granted
in cycle g is answered in cycle g + 5. With an empty queue and no other head
for the same slice, the grant is in the cycle after the transfer, so the
response comes six cycles after the request.

Arbitration
~~~~~~~~~~~

Each queue head targets one serving slice (below). In every cycle, each slice
grants at most one head. Among the heads that target a slice, the grant goes
to the head that became a head earliest. Heads that became heads in the same
cycle are ordered round robin, beginning with the port after the one that last
won that slice. After reset the last winner of each slice is port 3. A granted
head is popped at the end of that cycle.

Serving slice
~~~~~~~~~~~~~

The home of a request is address bits 8:7. The serving slice is the first
enabled slice among home, home + 1, home + 2 and home + 3, modulo four, with
the slice enables as seen by the west column in the cycle of the transfer.
That copy lags the enable register by one cycle (see Configuration).

Response
~~~~~~~~

A request is answered with a hit, and the chunk's data, exactly when all of
these hold in its lookup cycle g + 2:

- the serving slice is enabled,
- a valid way of the set holds the request's tag (27 bits, 28 at 32 lines per
  slice) and its 2 home bits,
- no refill beat is being written into that slice in that cycle,
- parity checking is disabled, or no valid way of the set has a parity error.

Otherwise it is answered with ``respN_hit`` = 0 and zero data.

Misses and refills
------------------

A lookup that misses in cycle g + 2 tries to open a fill in cycle g + 3. It
opens one when the slice is enabled in both cycles g + 2 and g + 3, the lookup
found no parity error, had no tag hit and met no fill write, the port's own
miss register in that slice is free, fewer than four of the slice's L2
requests are waiting in the fill unit, no open register of the slice holds the same line, and no open, not
dropped register of the slice holds the same set and the way that the set's
victim pointer names. Opening the fill
invalidates that way, advances the pointer, and queues an L2 request for the
line. It can be loaded into the output register from the end of cycle g + 5,
so it appears in cycle g + 6 when that register is empty or taken in cycle
g + 5 and no other slice's request is loaded first.
A request is waiting from its allocation until it is loaded into the output
register that drives ``l2_req_line``, so the request shown there no longer
counts against the four.
Requests from one slice
leave in the order of allocation, and the slices are served round robin,
beginning with slice 0 after reset, and then with the slice after the one
last loaded.

``l2_req_valid`` and ``l2_req_line`` come from a register. When the hub
takes a request (``l2_req_valid`` and ``l2_req_ready`` high in a cycle), the
next request, if any, is shown in the following cycle. A line is requested once
for each allocation. Outside configuration packets and resets, a line is never
requested while an earlier request for it has not received all four beats.
After a packet or a reset, a second request for a line can leave while the
hub still owes beats of the first. The beats that arrive after the register
has closed are discarded.

Refill beats
~~~~~~~~~~~~

A beat (``l2_fill_valid`` high, ``l2_fill_config`` low) in cycle f is matched in
cycle f + 1 against every slice's open miss registers by its 33-bit line. A
matching register that is not dropped, and that has not yet taken that beat
number, writes it at the end of cycle f + 1. A matching dropped register takes
the beat without a write. A beat that matches nothing, or repeats a beat number
already taken, has no effect. When a register has taken all four beats it
closes at the end of that cycle and, unless it is dropped, its way becomes
valid on the same edge. A lookup in cycle f + 2 or later then hits.

A lookup in cycle f + 1 into a slice that writes a beat in that cycle is
answered with a miss (fill conflict).

L2 contract
~~~~~~~~~~~

The bench's L2 model answers every request with four beats, in any order and
at any time, each carrying the line's data as it is when the beat is sent. A
memory change is followed by an invalidate-all packet. The cache then never
returns data that the L2 held before the last invalidate-all packet that acted
(at the end of its cycle p + 1) before the request's lookup cycle. A lookup in
cycle p + 1 can still return the data of before the packet.

Configuration packets
---------------------

A packet is a transfer with ``l2_fill_valid`` and ``l2_fill_config`` high.
``l2_fill_line`` and ``l2_fill_beat`` are ignored. A packet in cycle p acts at
the end of cycle p + 1.

======  ====================  =========================================================
Bits    Field                 Action
======  ====================  =========================================================
3:0     ``enable_value``      new slice enables, bit s for slice s
4       ``enable_write``      1: write ``enable_value``; ignored if it is zero
5       ``parity_value``      new parity enable
6       ``parity_write``      1: write ``parity_value``
7       ``invalidate_all``    1: invalidate every line
8       ``parity_inject``     1: arm every slice to store inverted parity once
255:9   reserved              ignored
======  ====================  =========================================================

Invalidate-all, and an enable write that changes the enables, clear every valid
bit and mark every open miss register dropped, at the end of cycle p + 1. A
register that opens on that edge is dropped too. A beat and a packet never
act on the same edge, because both pass the refill register. Lookups in cycle p + 2 or later see the result.
A lookup in cycle p + 1 sees the state before the packet.

A new enable value is used by the slices from cycle p + 2 (a lookup in a
disabled slice is answered with a miss and opens nothing), and by the slice map
of requests transferred in cycle p + 3 or later. Requests transferred earlier
keep the slice that was mapped at their transfer.

A new parity enable applies to lookups from cycle p + 2. After a parity-inject
packet, the first allocation in each slice at the end of cycle p + 2 or later
stores inverted parity in its tag entry. Allocations at the end of cycle p + 1
or earlier are not affected.

Architectural registers
-----------------------

No register is readable through the ports. The following state defines the
behaviour and is reset as shown.

===============================  ============  ======================================  ===========
Register                         Width          Content                                 Reset
===============================  ============  ======================================  ===========
slice enable                     4             bit s enables slice s                   1111
slice enable, west copy          4             enables used by the slice map           1111
parity enable                    1             1: parity is checked                    1
parity inject armed              1 per slice   next tag write stores inverted parity    0
tag entry                        31 per line   tag 27 (28), home 2, parity 1, valid 1   valid 0
                                 (32 at 32
                                 lines per
                                 slice)
victim pointer                   2 per set     way of the next allocation in the set   0
miss register                    41 per port   line 33, way 2, beat mask 4, dropped,   closed
                                 and slice     open
L2 request queue                 4 x 33 per    lines waiting for the hub               empty
                                 slice
ingress queue                    4 x 45 per    address 39:5, warp, serving slice        empty
                                 port
arbiter last winner              2 per slice   port that last won the slice             3
===============================  ============  ======================================  ===========

Collisions and their outcomes
-----------------------------

====================================================  ================================================================
Case                                                  Outcome
====================================================  ================================================================
Two ports request the same line in one cycle          The heads arbitrate as above. If both go to the serving slice and
                                                      the line is present, both hit in grant order. If not, the first
                                                      looked up that meets the conditions of Misses and refills opens
                                                      the fill, and the other is answered with a miss.
Two ports request different slices in one cycle       No interaction; both are granted in the same cycle.
A read and a fill write in one SRAM cycle             The write wins. The read is answered with a miss (fill conflict)
                                                      and opens no fill.
A miss while its port's register in the slice is      Miss, no fill opened, pointer unchanged.
open, or while four of the slice's requests wait
A miss on a line that a register of the slice is      Miss, no second request for the line.
already filling
A miss whose victim way is being filled               Miss, no fill opened, pointer unchanged.
Last beat in cycle f, invalidate-all in cycle p       p = f: impossible (one transfer a cycle). p > f: the beat sets
                                                      valid at the end of f + 1 and the packet clears it at the end of
                                                      p + 1, so a lookup after p + 1 misses and opens a new fill.
                                                      The order is the order on the channel for every gap.
Last beat, then an enable-change packet               As for invalidate-all.
Packet, then the last beat of a fill open before it   The register was dropped; the beat closes it and the line stays
                                                      invalid. The next lookup misses and opens a new fill.
More lines missed in one set than it has ways         A line can be evicted before its port replays, so replays are
                                                      bounded only while at most four lines of a set are fetched.
Parity error in a valid way (checking enabled)        Every such way of the set is invalidated at the end of g + 3; the
                                                      request is answered with a miss; no fill is opened by it.
Request reaching a slice disabled since its transfer  Miss, no fill opened. The replay is mapped to the new serving
                                                      slice once the west copy has changed.
Packet that would disable every slice                 The enables are unchanged; the other fields act.
Stray or repeated beat                                No effect.
====================================================  ================================================================

Reset
-----

Let cycle a be the first cycle in which ``rst_n`` is low, and cycle r the first
cycle after it in which ``rst_n`` is high again. ``rst_n`` must be low for at
least two consecutive cycles (r >= a + 2).

============================  =====================================================
Port or state                 Behaviour
============================  =====================================================
``fetchN_ready``              low from cycle a + 2 to r + 1; high again from r + 2
                              (queues are empty)
``l2_req_valid``              low from cycle a + 2 until a new miss is queued
all other state               reset at the end of cycle a + 2 and held in reset to
                              the end of cycle r + 1
``respN_valid``               low from cycle a + 3 until responses to new requests
refill channel                beats and packets in cycles a + 1 to r + 1 have no
                              effect; from cycle r + 2 they are taken
============================  =====================================================

A request transferred in cycle a + 1 or earlier and not answered by cycle a + 2
is discarded without a response. Responses in cycles a to a + 2 are correct
responses to earlier requests. The first cycle in which a fetch port accepts a
request after reset is r + 2, and a request transferred in that cycle is
answered in r + 8 if uncontended.

The hub may have taken requests before the reset. ``rst_n`` must stay low
until the hub has returned or cancelled every request of this block that it
has taken, so that no beat of a request from before the reset arrives from
cycle r + 2 on. Beats while ``rst_n`` is low have no effect. The block cannot
tell such a beat from a beat of a new request for the same line: a late beat
that met a new fill of its line would be written, and the line would become
valid with data that the hub read before the reset. A late beat for a line
with no open register is discarded.
