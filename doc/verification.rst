cluster_icache verification
===========================

The top-level testbench ``cluster_icache_tb`` drives all four fetch ports, the
L2 request port and the refill channel of one ``cluster_icache`` instance, and
compares every output in every cycle with a reference model. The model is the
package ``icache_model``, written from the interface specification and the
specification before the RTL. It holds the address decode, the slice map, the
memory image of the L2 and the prediction rules. It contains no DPI and does
no file I/O.

Reference model
---------------

The model is cycle accurate at the ports. It keeps the architectural state of
the interface specification (section Architectural registers): the ingress
queues with the cycle in which each head became a head, the arbiters' last
winners, the slice enables and their west copy, the parity enable and inject
flags, the tags, valid bits, parity state and victim pointers, the data of
every way, the miss registers, the refill register and the L2 requests of each
slice that the hub has not yet taken. Every cycle it reads the inputs, and at
the end of the cycle applies the rules of the interface specification in this
order: beat write and register close, allocation, parity invalidation,
configuration packet, queue pop and push, refill register load, and reset.
Decisions of a cycle use the state at its start.

From this state the model predicts ``fetchN_ready``, ``respN_valid``,
``respN_hit``, ``respN_warp`` and ``respN_data`` exactly. A hit's data is the
data that the model wrote into that way, and it is also checked against the
memory image (below). The timing of ``l2_req_valid`` is left open by the
specification, so the L2 request port is judged by rules instead of a
prediction.

The serving slice is taken from the west copy of the enables, which follows
the enable register by one cycle. Two points of the specifications are read
as follows. A miss looked up in cycle p + 1 of a packet that disables its slice
opens no fill in cycle p + 2, because the slice is no longer enabled in the
allocation cycle. The count of L2 requests waiting in a slice's queue excludes
the request shown on ``l2_req_line``, which has left the queue for the output
register.

Memory image
~~~~~~~~~~~~

The L2 holds one memory version for all lines. A chunk is a hash of its line,
beat and version, so that a wrong line, beat or version cannot pass. A memory
change increments the version and sends an invalidate-all packet. A hit must
return the chunk of its own line for a version no older than the one current
when the last invalidate-all packet that acted before the lookup was sent (the
interface specification, section L2 contract).

Testbench
---------

The bench applies the period given by ``+period_ns`` (0.943 ns by default)
and drives inputs at the falling edge. It holds ``rst_n`` low for five cycles
at the start, and judges outputs from the third cycle of reset onwards, so that
the random start of gate-level runs is not judged. ``scan_enable`` and
``scan_in`` are held at 0. When a port is idle, its address and warp are driven
with random values, which the design must ignore.

Each port is driven by warps that fetch straight-line code or jump to random
addresses, and replay a miss as a core does. Directed steps push fetches for
exact cycles. The workload run uses a fetch stream with no replay instead.

The L2 model takes requests with ``l2_req_ready`` asserted at random with a set
probability, answers each with four beats after a random latency, in random
order and interleaved with other lines, and gives configuration packets
priority on the refill channel. It is not reset with the cache, so beats of a
request taken before a reset still arrive after it. Directed steps can hold the
beats of a line, repeat a beat, send a stray beat and place a packet in an
exact cycle.

Checks
------

==============================================  ======  ==================================================
Check                                           Kind    Rule
==============================================  ======  ==================================================
``fetchN_ready``                                exact   fewer than four queued at the start of the cycle,
                                                        low from a + 2 to r + 1
Response cycle, order, hit or miss, warp        exact   grant + 5 after the model's arbitration
Hit data                                        exact   the data written by the model, and a chunk of the
                                                        memory image no older than the contract allows
Zero outputs                                    exact   hit, warp and data zero without valid, data zero
                                                        on a miss, ``l2_req_line`` zero without valid,
                                                        ``scan_out`` zero
``l2_req_line``                                 exact   the oldest allocation of one slice that the hub has
                                                        not taken, shown no earlier than allocation + 3
``l2_req_valid`` hold                           exact   a request not taken is shown again unchanged
``l2_req_valid`` progress                       bound   an allocation is shown within 40 cycles while
                                                        the output is idle
Repeated request                                bound   no line is requested twice by one slice while the
                                                        hub owes beats of its earlier request, except after
                                                        a reset or an enable change
Arbitration fairness                            bound   at most three grants to other ports on a slice
                                                        while a head waits, from the response cycles
Uncontended latency                             exact   six cycles from the fetch pins to the response pins
First fetch after reset                         exact   accepted in r + 2 and answered in r + 8
Replays per fetch                               bound   24 in the disable run, 8 in the replay run
Requests left at the end                        exact   every accepted fetch answered, model idle
==============================================  ======  ==================================================

Here a is the first cycle with ``rst_n`` low and r the first cycle after it
with ``rst_n`` high. Every run ends by stopping its traffic and waiting until
the model holds no request, no open miss register and no L2 request, and the
L2 model owes no beat. A watchdog ends a run that exceeds 30,000 cycles. A
run prints ``BENCH PASS`` as its last line only when no check has failed, and
stops with ``BENCH FAIL`` after 20 errors.

The replay bounds follow from the L2 model. In the replay run a fill takes at
most about 24 cycles from the miss (request queue, 12 cycles of latency, four
beats) and a replay at least six, so a fetch replays about four times. In the
disable run a fetch can wait for the other warp of its port, for a fill
dropped by the enable change and for its own fill, each up to about 50
cycles. Both runs keep at most four lines of a set in flight, because beyond
that a line can be evicted before its port replays and no bound holds.

Runs
----

All runs are listed in the bench block of the design file, and ``signoff run
signoff/cluster_icache.toml --only design,bench`` builds the bench with
Verilator and runs them. Run times are for the RTL with Verilator on one
thread, without the build.

==================  ======  =====  =========================================================
Run                 Cycles  Time   Content
==================  ======  =====  =========================================================
test=workload       2,840   0.2 s  Four ports fetch straight-line code on four different
                                   slices every cycle, 32 lines per port. After 160
                                   cycles of four hits, responses are counted over 2,000
                                   cycles. This run gives the activity for power.
test=contention     2,510   0.2 s  Ties of four and three ports on one slice after reset
                                   and after another winner, age order against round
                                   robin, then random traffic on one and two slices.
test=backtoback     1,900   0.1 s  One port granted in consecutive cycles across slices
                                   and on one slice, a queue filled behind three other
                                   ports until ``fetch0_ready`` falls, bursty traffic.
test=fills seed=1   3,560   0.2 s  Random misses with latency 1 to 40, interleaved beats,
test=fills seed=2   3,560   0.2 s  ready at 30 to 100 %, two memory changes.
test=config         2,170   0.1 s  Parity inject with checking on and off, a packet with
                                   enable value zero, an enable write without a change,
                                   a disabled slice and its re-enable, then 24 random
                                   packets and memory changes in traffic.
test=reset          1,160   0.1 s  Six resets of one to five cycles in traffic, with a
                                   packet just before two of them. Each port holds a
                                   fetch from a + 2, which must be taken in r + 2.
test=review         2,260   0.1 s  Protocol cases C1 and C3, design review R1, R2 and R4
                                   (below).
test=disable        2,950   0.1 s  Design review R3 (below).
test=replay         1,030   0.1 s  Design review R6 (below).
test=random seed=3  2,100   0.1 s  Warps, packets, memory changes, resets and L2 settings
test=random seed=4  2,090   0.1 s  changed at random.
==================  ======  =====  =========================================================

The workload run prints ``FIGURE fetches_per_kcycle``, the responses per
1,000 cycles in its window (4000 on the RTL). Every run that measured an
uncontended request prints ``FIGURE latency_cycles``, the largest pin-to-pin
latency of such a request (6 on the RTL). A request is uncontended when it is
a head in the cycle after its transfer and no other head targets its slice in
that cycle.

Design review and protocol cases
--------------------------------

========  ==============================================================================
Case      Test
========  ==============================================================================
R1        A fill of line A in slice 1 is reset after two beats. After the reset a miss
          on line B of the same set opens, and the L2 sends A's last two beats while B
          is open. All four chunks of B must then hit with B's data. A stray beat of a
          line with no fill and a repeated beat of an open fill follow, with hits on B
          around them and hits on the refilled line afterwards.
R2        Two warps on each port miss on new lines in slices 0 and 1 with
          ``l2_req_ready`` held high. The repeated-request check runs in every run, and
          the hub's count of requests must equal the model's.
R3        Each slice in turn is disabled while two warps per port run through 1 KB of
          straight-line code and the first fill of that slice has taken two beats.
          Every fetch must hit within 24 replays. After the slice is enabled again, a
          miss on a new line of its home must be requested and then hit.
R4        The gap between the last beat of a fill and an invalidate-all packet is swept
          from 0 to 4 idle cycles, and the same for a packet that disables slice 0. The
          packet is also placed one to four cycles before the last beat. In every case
          the next fetch of the line must miss and its line must be requested again.
R6        One warp per port misses on 16 lines of slice 2, with a fixed latency of 12
          cycles and beats in order. Every fetch must hit within 8 replays.
C1        A replay looked up in the cycle in which the last beat is written must miss
          and open no fill, and a fetch one cycle later must hit.
C3        A fetch looked up in cycle p + 1 of an invalidate-all packet that follows a
          memory change must hit with the data of before the change, and one looked up
          in cycle p + 2 must miss.
Notes     The reset run covers the handshake outputs taking reset one stage ahead, and
          the latency figure is measured on uncontended requests only.
========  ==============================================================================

Design review R5 and the note on clock gate enables are flow items with no
bench test. Protocol case C2 (a full request queue after stale beats close a
register early) has no directed test. Queues of four waiting requests occur in
the fills and random runs, where the model predicts the refused allocations.
Case C4 (more lines missed in one set than it has ways) is kept out of the
replay bounds, as described above.

Not checked
-----------

- The cycle in which ``l2_req_valid`` first shows a request, and the round
  robin order between slices, are not predicted. Only the order within a slice,
  the earliest cycle and a 40-cycle progress bound are checked.
- Scan shift is not simulated. ``scan_out`` is checked to be zero, which holds
  only until the chains are stitched.
- The parity bit itself is not visible. Only its effect on a lookup is checked.
- ``LINES_PER_SLICE`` = 32 is not simulated.
- Two valid ways holding one line are not detected as such. A hit takes the
  first matching way of the model, so two such ways with different data would
  show as a data error.
- X propagation is not checked, since Verilator simulates two states.
