Protocol models
===============

The miss, refill, configuration and replay rules of ``cluster_icache`` are
checked with two Murphi models, run by rumur before the slice and fill unit
RTL is written. ``protocol/messages.m`` models the messages between the cache
and the L2 hub, and ``protocol/slice_pipeline.m`` models one slice cycle by
cycle. Both are run by ``make model``, which writes the verifiers and their
logs to ``build/model/``. The target fails when rumur or gcc is missing, when
a verifier reports an error or a violated liveness property, or when a run
exceeds 300 seconds.

Size
----

Both models use the smallest size at which requests collide. Lines are
symmetric (rumur scalarsets), as are ports, beats and hub entries.

=====================  ===================  ========================
Parameter              Message model        Slice pipeline model
=====================  ===================  ========================
fetch ports            2                    2
slices                 2                    1
sets, ways             1, 2                 1, 2
lines                  2, home slice 0      2
beats per line         2                    2
miss registers         2 per slice          2
fill unit queue        2 per slice          not modelled
hub entries            2                    2
memory versions        not modelled         2 per line
packets and resets     at most 2 in a run   unlimited packets
=====================  ===================  ========================

Two beats stand in for four. The beat mask, the ordering of beats and the
closing edge behave the same for any count above one.

Message model
-------------

Every step is atomic. A core picks a line, transfers the fetch (which maps it
to the first enabled slice, so that an enable change can fall between the
transfer and the lookup) and is looked up. A lookup hits, or misses and opens
a fill under the rules of the specification, section Misses and fills. The
hub takes the head of any slice's request queue, which covers every
round-robin order and any delay of ``l2_req_ready``. It sends the beats of
its open requests in any order and interleaved. Every slice compares each beat
with its own registers. Invalidate-all and enable packets (one slice disabled,
or every slice enabled again) clear every valid bit and drop every open
register. A cache reset clears the cache and the request queues but not the
hub, whose open requests then deliver stray beats.

A beat that no register takes is discarded by a rule of its own, which is
counted by a cover property. A discard is an error unless the beat belongs to
a request taken before the last reset, or to a request whose register was fed
by another request for the same line. Every other unexpected message is an
assertion.

Slice pipeline model
--------------------

One rule is one clock edge, with the cycle's inputs (a fetch entering the
lookup register, a beat or packet on the refill channel) as parameters. The
model holds the tag table (valid and line per way, and for each beat the line
and memory version of the data written), the victim pointer, one miss register
per port (line, way, beat mask, dropped), the lookup register (cycle g + 2),
the result register (cycle g + 3) and the refill register (cycle f + 1 or
p + 1). Decisions of a cycle use the state before the edge. On the edge the
beat acts first, then the allocation, then the packet, so that a register
opened on the packet's edge is dropped and the clear wins.

The stalls and bypasses are those of the specification. A write from the
refill register answers a lookup of the same cycle with a miss. Nothing else
is bypassed. The L2 request is handed to the hub on the allocation edge, and
the hub answers at any later time. The L2 keeps a version per line, which an
environment rule increments. Each beat carries the version current when it is
sent, and each invalidate-all packet carries the versions current when it is
sent. The versions of the last packet that acted are the oldest data a hit
may return.

Properties
----------

=============  ==================================================  ===============
Property       Check                                               Model
=============  ==================================================  ===============
data           a hit returns only chunks of its own line, none     pipeline
               older than the last invalidate-all that acted
               before the lookup, and no line sits in two ways
               (valid or being filled) of a set
order          a packet never acts on the edge of a beat that      pipeline
               arrived before it
R2             no line is requested twice by one slice while a     both
               request for its open fill is outstanding
progress       one request opens at most one fill between two      pipeline
               packets (design review R6)
deadlock       from every state, a state with every core idle,     both (liveness)
               every register closed and the hub empty can be
               reached
messages       no beat that no register expects, no request        both
               without its register, no queue or hub overflow
idle slice     a disabled slice holds no valid line                message
=============  ==================================================  ===============

Rumur's liveness is "from every reachable state a good state can be reached",
which rules out deadlock and livelock traps but not an unfair schedule. The
progress counter covers the unfair schedule for a replaying request. Rumur's
own deadlock check (stuttering) is enabled in both models.

Results
-------

The figures were given by ``make model`` on 4 threads (rumur v2025.02.02, gcc
-O2 -mcx16).

==============  ===========  ============  ======  ==================
Model           States       Rules fired   Time    Result
==============  ===========  ============  ======  ==================
messages        941,757      4,602,424     59 s    no error
slice_pipeline  951,808      6,725,968     55 s    no error
==============  ===========  ============  ======  ==================

In the message model the cover property "stray or repeated beat discarded"
was reached 526,395 times.

Every property was seen to fail once on a copy of a model edited with sed in
``build/model/``. No broken variant is kept in the repository.

=========================  ====================================  =========  =========  ===========================
Variant                    Edit                                  Model      States     Failure
=========================  ====================================  =========  =========  ===========================
no dropped flag            packet leaves registers not dropped   pipeline   28,895     data (older version)
packet decoded at pins     packet acts at the end of cycle p     pipeline   165        order
no same-line check         allocation ignores open lines         pipeline   259        R2
dropped register deaf      dropped register ignores its beats    pipeline   343,940    deadlock (liveness)
victim pointer stuck       allocation leaves the pointer         pipeline   4,536      progress
fill conflict allocates    rule as first written (C1)            pipeline   3,069      progress, data (two ways)
contract at the pins       invalidate counted from cycle p       pipeline   13,951     data (C3)
three lines                ``LINE_COUNT`` = 3                    pipeline   282,910    progress (C4)
queue as specified         no queue check on allocation (C2)     message    51,119     queue overflow
clear loses                beat acts after the packet            pipeline   951,808    none
register on packet edge    allocation after the packet           pipeline   950,655    none
=========================  ====================================  =========  =========  ===========================

The last two rows find nothing. A beat and a packet never sit in the refill
register together, so the rule that the clear wins over a fill's valid set
cannot be reached while packets pass the refill register. It only matters if
a packet were to take a shorter path, which the "packet decoded at pins" row
shows to break the order property. A register opened on the packet's edge
requests its line after the packet, so its beats are current and leaving it
undropped gives no stale hit. The rule is kept because it also keeps a slice
that the packet disables from writing its macros.

Counterexamples
---------------

Each scenario below is stated at the ports with four beats per line. An
uncontended fetch on the pins in cycle t is looked up in cycle t + 3. Lines A,
B and C have the same set and the same home slice, and the set holds two ways
in the model (with four ways, C4 needs five such lines).

====  ===========================================================  ======================================================
Case  Scenario at the ports                                        Expected outcome
====  ===========================================================  ======================================================
C1    Port 0 fetches A and misses, A is requested. The hub sends   Port 0's replay is a miss (fill conflict) and opens no
      beats 0, 1, 2 and 3 of A in cycles f - 3 to f. Port 0        fill. ``l2_req_valid`` shows no second request for A.
      replays A with the fetch in cycle f - 2.                     A fetch of A in cycle f - 1 or later hits.
C2    A packet disables slice 0. Ports 0 to 3 miss on lines A0     No fill unit queue holds more than four requests.
      to A3 of home slice 0, which open in slice 1. The hub takes  Port 0's miss on E is answered with the miss flag
      the request for A0 and then holds ``l2_req_ready`` low. A    until slice 0's queue has a free entry. Every beat
      packet enables every slice. Ports 0 to 3 miss on A0 to A3    of a request whose register has closed is discarded.
      again, and four fills open in slice 0. The hub sends the
      four beats of its A0 request, which close slice 0's A0
      register while its request is still queued. Port 0 hits
      A0 and then misses on a line E of home slice 0.
C3    A is valid. Memory changes A, and an invalidate-all packet   The fetch hits with the data of before the change.
      is sent in cycle p. Port 0 fetches A in cycle p - 2 (lookup  A fetch in cycle p - 1 or later misses.
      in p + 1).
C4    Port 1 fetches B and port 0 fetches A, both miss. Both       Port 1's replay misses and opens a second fill for B.
      fills complete. Port 0 hits A, then fetches C, which opens   The sequence can repeat without bound, so a bench
      in the way that holds B before port 1 replays B.             bound on replays per fetch must not assume it.
====  ===========================================================  ======================================================

Decisions
---------

The models follow the specification with the following decisions, which the
specification has to take over.

A lookup that meets a fill write into its slice (fill conflict) opens no fill,
even if its line is not present. In C1 the write of the last beat closes the
register of the same line on the edge at the end of the lookup cycle, so the
allocation check one cycle later finds no open register for the line. As
first written, the rule opens a second fill for a line that has just become
valid. The line then occupies two ways, and a second request leaves for it.

A miss opens no fill while its slice's fill unit queue is full. Beats of
another request for the same line (a stale request from before a reset, or
another slice's request after an enable change) can close a register before
its own request has left the queue. The port can then open a new fill in the
same slice, and the queue needs a fifth entry (C2). The orphaned request still
goes to the hub, so one slice can have two requests for a line outstanding.
Property R2 holds for every request whose register is still open, and the
beats of the orphaned request are discarded as repeated.

The L2 contract counts an invalidate-all packet from the edge on which it
acts (end of cycle p + 1), not from its cycle on the pins. A lookup in cycle
p + 1 sees the state before the packet and can return the data that the L2
held before it (C3).

Forward progress of a replaying request holds while the lines that all ports
miss on in one set are no more than its ways. Beyond that, a line can be
evicted between its fill closing and its port's replay (C4). The fill unit
still opens every port's fill, as the design review (R6) requires, but a
bound on replays per fetch holds only for such a working set.

Left out
--------

Parity checking and parity injection, the ingress queues and arbiters (a
nondeterministic choice of the port entering the lookup stage covers every
grant order), the response crossbar, the one-cycle lag of the west copy of the
enables (the message model lets any number of steps pass between transfer and
lookup instead), more than one set, and the reset latencies are not modelled.
The message model has no memory versions, and allows at most two packets or
resets in a run, because with three the liveness proof does not finish within
five minutes (11.4 million states). The slice pipeline model has no reset and
no enable change, which the message model covers.
