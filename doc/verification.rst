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
Every warp ID is drawn at random for each fetch.

Tests name their lines by small tag numbers. The bench maps each number to a
27-bit tag through a multiplication by an odd constant, a shift and an XOR
with a value drawn from the run's seed. The map is one to one, and every
tag bit of the request path is driven both high and low across the runs.

The L2 model takes requests with ``l2_req_ready`` asserted at random with a set
probability, answers each with four beats after a random latency, in random
order and interleaved with other lines, and gives configuration packets
priority on the refill channel. It is not reset with the cache, so beats of a
request taken before a reset still arrive after it. Directed steps can hold the
beats of a line or of all lines, repeat a beat, send a stray beat and place a
packet in an exact cycle.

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
                                                        on a miss, ``l2_req_line`` zero without valid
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
Tie order after reset                           exact   ports 0 to 3 on every slice, whichever port won
                                                        the slice before the reset
Miss on a way being filled                      exact   answered with a miss and never requested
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
Verilator and runs them. A run can name several tests, separated by commas,
which run in turn. Run times are for the RTL with Verilator on one thread,
without the build.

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
test=backtoback     1,890   0.2 s  One port granted in consecutive cycles across slices
                                   and on one slice, a queue filled behind three other
                                   ports until ``fetch0_ready`` falls, bursty traffic.
test=fills seed=1   3,540   0.3 s  Random misses with latency 1 to 40, interleaved beats,
test=fills seed=2   3,530   0.3 s  ready at 30 to 100 %, two memory changes.
test=config         2,260   0.1 s  Parity inject with checking on and off, a packet with
                                   enable value zero, an enable write without a change,
                                   a disabled slice and its re-enable, then 24 random
                                   packets and memory changes in traffic.
test=reset          1,940   0.1 s  Six resets of one to five cycles in traffic, with a
                                   packet just before two of them. Each port holds a
                                   fetch from a + 2, which must be taken in r + 2.
                                   Then a tie on every slice after a reset, a one-cycle
                                   reset with a request waiting in a slice queue behind
                                   the output register, and six resets of one and two
                                   cycles under a workload stream of two lines per
                                   port, which keeps a hit in every stage of every
                                   slice. Last, three resets during which the hub
                                   sends the beats it owes, some repeated, in every
                                   cycle from a + 1 to r + 1, one with a packet in
                                   r + 1. The memory then changes, and each line must
                                   miss, be requested once more and return the new
                                   data.
test=review         3,570   0.1 s  Protocol cases C1 to C3, design review R1, R2, R4, R10, R11, R13
                                   (below).
test=disable        2,910   0.2 s  Design review R3 (below).
test=replay,ways    4,460   0.3 s  Design review R6, then the set and way tests (below).
test=random seed=3  1,780   0.1 s  Warps, packets, memory changes, resets and L2 settings
test=random seed=4  1,870   0.1 s  changed at random.
==================  ======  =====  =========================================================

The workload run prints ``FIGURE fetches_per_kcycle``, the responses per
1,000 cycles in its window (4000 on the RTL). Every run that measured an
uncontended request prints ``FIGURE latency_cycles``, the largest pin-to-pin
latency of such a request (6 on the RTL). A request is uncontended when it is
a head in the cycle after its transfer and no other head targets its slice in
that cycle.

Set and way tests
-----------------

The set and way tests (test ``ways``) reach every set of every slice, because
a fault in the tag array or its write enables can be confined to one set and
one way. They read the model to learn which line each way holds and where
each victim pointer stands. The L2 model holds back every refill beat while
the ways are probed, because a beat written in a lookup cycle answers the
lookup with a miss whatever the ways hold.

1. Four lines are filled into every set, and every way is fetched once. A
   fifth line is filled into every set, and every way is fetched again. Each
   allocation must leave the other three ways of its set intact.
2. An invalidate-all packet is sent. Every set then refetches the line of the
   way that its pointer names, which refills that way under its old tag. When
   all refills have hit, each set's three other ways are fetched from one port
   in a row, starting at the pointer's way. They must miss, because a
   completing fill sets the valid bit of its own way only. The first fetch
   reopens the pointer's way, and its open fill keeps the port's two later
   fetches in that slice from allocating, so each fetch sees its way as the
   refill left it. The step is repeated, so that the refill lands in a
   different way of each set and every way is probed with a stale tag.
3. Each port in turn holds a fill in one set of every slice, with its beats
   held back by the L2 model. The three other ports fill the rest of the set,
   which brings the pointer round to the held way. A miss on a new line of the
   set must then be refused, with no L2 request. The held fill is released and
   must hit with its own data.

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
R10       Port 0 holds way 0 of a set of slice 0 with its beats held back, port 1 fills
          ways 1 to 3 and then misses on a fifth line E. E must be refused with no L2
          request while the held fill is open. The held line must then hit with its
          own data, and E must be requested once, filled and hit with E's data.
R11       With slice 0 disabled, port 0's miss on a line of home slice 0 opens in slice
          1 and its beats are held back. A packet enables slice 0, and the beats are
          then returned. A later port 0 miss on a line of home slice 1 must be
          requested once and hit within 10 fetches. A second part queues the request
          behind three older heads and sweeps its lookup from cycle p - 1 to p + 7.
R13       A fill is reset with its beats returned from cycle a, from a + 1, or
          cancelled, and the memory version is raised during the reset. A fetch of the
          line presented in cycle r must be accepted in r + 2, miss, be requested a
          second time and hit with the new data.
C1        A replay looked up in the cycle in which the last beat is written must miss
          and open no fill, and a fetch one cycle later must hit.
C3        A fetch looked up in cycle p + 1 of an invalidate-all packet that follows a
          memory change must hit with the data of before the change, and one looked up
          in cycle p + 2 must miss.
C2        Slice 0 is disabled, ports 0 to 3 miss on lines A0 to A3 of home slice 0, the
          hub takes the request for A0 and holds ``l2_req_ready`` low, and a packet
          enables every slice. The four misses are repeated and open in slice 0. The
          beats of the first A0 request close slice 0's A0 register while its request
          is queued. Port 0's miss on a line E of slice 0 must be refused while the
          queue holds four requests, A0 must keep hitting through its discarded beats,
          and E must then be requested once and hit with its own data.
Notes     The reset run covers the handshake outputs taking reset one stage ahead, and
          the latency figure is measured on uncontended requests only.
========  ==============================================================================

Design review R5 and R12 and the note on clock gate enables are flow items
with no bench test. The C2 test sees the queue only through the ports: a fifth
entry would show as the eviction of A0 and in the request counts and order.
After the hub resumes, the test waits for the second A0 request to leave
before E is replayed, so the refusal is checked only while the hub is stalled
and the first cycle in which E may open is not pinned. R10, R11, R13 and C2
each use one set and fixed ports. Beats that arrive after a reset for a
request from before it are outside the interface and are not tested.
Case C4 (more lines missed in one set than it has ways) is kept out of the
replay bounds, as described above.

Not checked
-----------

- The cycle in which ``l2_req_valid`` first shows a request, and the round
  robin order between slices, are not predicted. Only the order within a slice,
  the earliest cycle and a 40-cycle progress bound are checked.
- Scan shift is not simulated by the bench, and ``scan_out`` is not checked.
  Up to run 8 the bench checked it to be zero, which holds only until the
  chains are stitched, and the first sign-off run of a routed netlist failed
  the workload on it (``scan_out f7 with scan_enable low``). The check was
  taken out; no value of ``scan_out`` holds for every netlist. The shift
  through the stitched chains is a project check (below), and the RTL's
  tie-off is checked by the four-state reset check, which runs on the RTL
  alone.
- The parity bit itself is not visible. Only its effect on a lookup is checked.
- ``LINES_PER_SLICE`` = 32 is not simulated.
- Two valid ways holding one line are not detected as such. A hit takes the
  first matching way of the model, so two such ways with different data would
  show as a data error.
- X propagation is not checked by the bench, since Verilator simulates two
  states. The four-state reset check (below) covers the control outputs after
  reset.
- Whether the refill register takes a beat in the last reset cycle is not
  visible at the ports. Such a beat is matched in cycle r + 2, when every miss
  register has been closed by the reset and no lookup has yet allocated, so it
  matches nothing either way.

Faults found
------------

The reset run found one fault in the RTL. After a one-cycle reset (r = a + 1),
``l2_req_valid`` rose in cycle a + 3 with a line that was allocated before the
reset, where the interface specification requires it low until a new miss is
queued. The fill unit's output register left reset one cycle before the slice
request queues, and loaded the head of a queue that was being reset on the
same edge. The output register now loads only outside both resets. The run
record of the function checks gives the runs before and after.

Fill-unit reset mutant
----------------------

The sign-off mutant check replaces a mutant that a proof shows to change no
output. One of its mutants, the ``!reset`` term of ``fill_valid`` in the fill
unit stuck at 0, survived in run 21 and was proved equivalent in run 22 on the
same RTL. It changes no output of the block.

With the mutation the refill register also takes a beat in the last cycle of a
reset (r + 1 in the interface specification, section Reset) and shows it in
cycle r + 2. The slices read ``fill_valid`` only together with an open miss
register of the same line. Their reset registers are loaded from
``reset_pin_q`` on the same edge as the fill unit's, so the edge that takes
the beat also closes every miss register. A miss register can open again no
earlier than three edges later, and ``fill_valid`` has no enable, so it is
reloaded outside reset on each of them. The beat matches nothing, as in the
RTL. This holds in every state reached after the first clock edge, when the
two reset registers agree.

Sign-off decides the mutant with two proofs, both from a start of zeros. The
first follows the difference through the design with the clock gates acting as
enables. The second compares the mutated with the unmutated design with every
clock gate cut out, so that each gated clock and ``clk`` itself may rise in
any frame, independently of each other. Its counterexample was found again on
the proof model of run 21 with ABC's ``bmc3``:

=======  ==========  ========================================  ============================================
Frame    ``clk``     Inputs                                    State at the start of the frame
=======  ==========  ========================================  ============================================
0        rises       ``rst_n`` low, a configuration packet     every register zero, every slice disabled
                     that enables slices 0 to 2
1        rises       ``rst_n`` high                            ``reset_pin_q`` high
2        rises       a beat with ``l2_fill_config`` low        fill unit and slices in reset, slices 0 to 2
                                                               enabled
3 to 6   stays       fetches and beats                         resets low, ``fill_valid`` high in the
                                                               mutant and low in the RTL
7        stays       none                                      pins of the data macros of slice 0 differ
=======  ==========  ========================================  ============================================

In frames 3 to 6 the cut clock gates still give edges to the lookup, result
and miss registers of slice 0 and to the refill data register. Slice 0 looks
up a fetch, misses and opens a miss register for the line on ``fill_line``,
while ``fill_valid`` still holds the beat of frame 2. In the block a gated
clock rises only with ``clk``, so the trace cannot occur for any input, and
the start state itself is not reached after a reset (the slice enables are
never all zero and the queue pointers stay one-hot). The net names of the
proof model are enumerated, so the registers of frames 3 to 6 are inferred
from the clocks that rise and from the inputs.

A SymbiYosys check kept outside the repository confirms this on the RTL with
the data macros cut out, every input and the clock waveform free and a start
of zeros. With the clock gate modelled as a latch that is open while the clock
is low, ABC's ``pdr`` proves that the mutant's ``fill_valid`` never differs
from the RTL's while a miss register of the line on ``fill_line`` is open.
Asserted instead, a match of an open miss register by a beat is found in 11
steps, and with the clock gates cut out the difference is found in 9 steps.

The verdict follows the first proof, which runs under a processor-time limit
of 19 s (``prlimit --cpu=19``). When it stops without an answer, the second
proof decides.

=========================================  ==========================  =======================  ==========
Run                                        First proof                 Second proof             Verdict
=========================================  ==========================  =======================  ==========
21                                         stopped, empty log          outputs differ in        survived
                                                                       frame 7
22                                         proved (pdr 14.56 s)        not reached              equivalent
mutant check alone, RTL of ``5d63282``     proved (pdr 14.64 s)        not reached              equivalent
=========================================  ==========================  =======================  ==========

The first proof of the last run was repeated three times on its own model
while the load average of the machine was between 8 and 11. ABC took 18.8,
20.2 and 20.9 s of processor time from reading the model to the proof, and
under the 19 s limit it was stopped with an empty log, as in run 21. The verdict on this
mutant therefore depends on the load of the machine. The mutant count passes
either way (29 of 30 against 26 in run 21).

Project checks
--------------

Four scripts cover what the bench and the sign-off run leave open. Each
prints its ``FIGURE`` lines and exits with a non-zero status on a miss, and
each fails when its tool, an input file or an expected line of output is
missing. They are run from the repository root through ``scripts/checks.mk``
and write only below ``build/checks`` (the scan check below
``SCAN_SHIFT_OUT`` where that is set).

==================  ===============================  ==============================  ==================
Target              Script                           Figure                          Limit
==================  ===============================  ==============================  ==================
``xcheck``          ``scripts/xcheck.sh``            ``xcheck_unknown_outputs``      0
``slvt``            ``scripts/slvt_share.py``        ``slvt_share_pct``              32
``scan-shift``      ``scripts/scan_shift.sh``        ``scan_chains_passing``         8 of 8
                                                     ``scan_flops_in_order``         every flop
``skew``            ``scripts/skew_report.tcl``      ``clock_skew_ps_<corner>``      40
                                                     ``clock_latency_ps_<corner>``   none
                                                     ``port_register_spread_ps_``    30
                                                     ``<corner>``
==================  ===============================  ==============================  ==================

The target ``checks`` runs ``xcheck`` and ``slvt``, and ``scan-shift`` and
``skew`` when the chain file and the clock tree database exist. It names a
check that it did not run, and the target of that check fails on its own.
``make signoff`` and ``make signoff-b0`` give ``slvt``, ``scan-shift`` and
``skew`` the revision's final database, the one that is handed over
(``build/flow/eco.odb``, ``build/b0/eco.odb``), and each fails when it is
missing.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus Verilog cannot elaborate the RTL, so it is first converted by Yosys
(``read_slang``, then ``proc``) into one flat Verilog module with the clock
gates and the data macros kept as instances. The converted design is
simulated four-state in Icarus with the kit's own ``ICGx1_ASAP7_75t_R`` model
(a latch primitive) and its ``fakeram_256x128`` model. The specify block of
the macro model is removed in a copy below ``build/checks``, because Icarus
cannot parse it. Every register starts unknown.

The testbench ``tests/cases/xcheck_tb.sv`` holds ``rst_n`` low for five
cycles with every other input at a known value, then runs 40 idle cycles,
one miss on each port, and twelve fetches that hit after the refill. Its L2
model takes every request and returns the four beats in order six cycles
later. Outputs are sampled in the middle of every cycle from the cycle in
which the interface specification (section Reset) defines them:

==========================================  ============
Output                                      Known from
==========================================  ============
``fetchN_ready``, ``l2_req_valid``          a + 2
``respN_valid``, ``respN_hit``              a + 3
``scan_out``                                a + 3
==========================================  ============

The Reset section does not name ``scan_out``. It is judged from a + 3, when
all other state has been reset, and there it must also read exactly 0 in
every cycle, since the RTL ties it low until the chains are stitched. The
run fails unless every fetch is answered
and both hits and misses occur. ``respN_warp``, ``respN_data`` and
``l2_req_line`` are not judged, and the gate-level netlist is not simulated
by this check.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` takes a Verilog netlist or a database. It counts
the instances whose cell name ends in ``_SL`` among all standard cells. Tap
cells, filler and decap cells and macros are left out, and a cell of any
other name fails the check. A database is read through OpenROAD's Python
interpreter, and a netlist is matched against the LEF classes of the
platform.
The target reads the synthesized netlist and the placed database where they
exist (``CHECKS_SYNTH``, ``CHECKS_PLACED``), and the final database named by
``CHECKS_FINAL``, which must exist. The tree stage, the global-route stage
and the ECO's routed rounds can still swap cells to SLVT, so only the last
figure is that of the delivered netlist.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` takes a database or a netlist and the chain file
that the flow writes (``build/flow/scan_chains.txt``). The chain file must
hold chains 0 to 7, each with as many flops as its length, no flop twice,
and exactly as many flops as the netlist has ``SDFH`` instances. Cell models
are generated by Yosys from the typical Liberty files of the three
flavours. Liberty gives the clock gates no function, so they are modelled as
a latch that is open while the clock is low. The data macros use the kit
model as above.

``tests/cases/scan_shift_tb.sv`` holds ``scan_enable`` at 1 and leaves the
functional inputs unconnected, so that they are unknown throughout the shift.
Each chain is loaded with its own 128-bit pseudo-random pattern, and
``scan_out[i]`` must return every bit exactly after the chain's length, inverted
when the chain has an odd number of inversions.

A second shift then checks the order of the flops. One PRBS31 stream
(x^31 + x^28 + 1) is shifted into every chain, each chain delayed as if the
eight were one chain in the file's order, and at each of the last 32 falling
clock edges the bench reads every listed flop's ``QN`` by hierarchical
reference into the netlist. Each flop's 32 samples must equal the window that
its place and inversion parity in the file predict. Every 32-bit window of
the stream is unique, never the inverse of another and never constant, so a
flop out of its place, with the wrong parity, not shifting or unknown fails.
The check counts the flops that match (``scan_flops_in_order``), and only
the inversion parity of each flop is checked, not the count itself.

Clock skew
~~~~~~~~~~

``scripts/skew_report.tcl`` loads one corner per OpenROAD session (slow with
the SS libraries, fast with the FF libraries, each with the macro library),
reads ``constraints/flow.sdc`` with ``::clock_tree_built`` set, propagates the
clock and estimates parasitics from the placement, or reads a SPEF given as
the third argument. The latency of a sink is the mean of its early and late
arrival of the rising clock, so that the OCV derates of the constraints cancel.

===============================  ============================================================
Figure                           Definition
===============================  ============================================================
``clock_skew_ps``                largest minus smallest latency over every register clock pin
                                 and every macro clock pin
``clock_latency_ps``             largest latency (insertion delay)
``port_register_spread_ps``      largest distance of a port register's latency from the mean
                                 latency of the flip-flops
===============================  ============================================================

A port register is a register in the first stage from a functional input or
in the last stage to a functional output. ``clk``, ``scan_enable``,
``scan_in`` and ``scan_out`` are left out, since ``scan_enable`` reaches every
scan flop. A sink that receives no rising clock is counted as a miss.

Results on the current design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are runs 12, 18, 21 and 22 (``make signoff``, runs 18 to 22
with the clock trunk, runs 21 and 22 without the tree builder's spacing
rule on the clock nets). In run 18 the scan shift check could not compile
the routed netlist, which declared seven names twice
(runs/r18_signoff_trunk.rst), and counts as failed.

==================================  ===========================================  ==============  ==============  ==============  ==============
Figure                              Input                                        Run 12          Run 18          Run 21          Run 22
==================================  ===========================================  ==============  ==============  ==============  ==============
``xcheck_unknown_outputs``          RTL                                          0               0               0               0
``slvt_share_pct``                  synthesized netlist                          17.3            17.3            17.3            17.3
``slvt_share_pct``                  placed database                              11.0            11.0            11.0            11.0
``scan_chains_passing``             routed database, 8 chains of 1,677 flops     8               not compiled    8               8
``scan_flops_in_order``             routed database                              13,416          not compiled    13,416          13,416
``clock_skew_ps_slow``              routed database, hand-off parasitics         93.5 (missed)   79.9 (missed)   103.8 (missed)  123.6 (missed)
``clock_skew_ps_fast``              routed database, hand-off parasitics         72.4 (missed)   58.2 (missed)   63.8 (missed)   62.7 (missed)
``clock_latency_ps_slow``           routed database, hand-off parasitics         527.6           596.7           661.2           673.1
``clock_latency_ps_fast``           routed database, hand-off parasitics         320.9           353.3           381.3           378.2
``port_register_spread_ps_slow``    routed database, hand-off parasitics         35.0 (missed)   26.2            40.0 (missed)   35.1 (missed)
``port_register_spread_ps_fast``    routed database, hand-off parasitics         17.6            21.7            29.8            26.3
==================================  ===========================================  ==============  ==============  ==============  ==============

The skew figures count the eight macro clock pins, which the clock balance
places about 40 ps ahead of the registers (Physical design, Clock tree). In
runs 21 and 22 only slice 3's two macros were still ahead (by about 40 ps
at the slow corner); in run 21 the other six were between 2.9 ps ahead and
20.8 ps behind the mean.

The skew script was tried on a copy of an earlier placed database given a tree
by a plain ``clock_tree_synthesis`` below ``build/checks``. It reported 209.5
ps of skew at the slow corner and 150.3 ps at the fast one, and 293 sinks of
the fill unit (``fill_beat``, ``fill_data``) with no rising clock. That
database predates the timed refill register, so these numbers test the script
and do not describe the design.

Failure demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a broken copy below ``build/checks``. None of these
copies is part of the repository.

===============  ====================================================  ==============================
Check            Broken input                                          Result
===============  ====================================================  ==============================
``xcheck``       copy of ``ingress_queue.sv`` whose ``fetch_ready``    4 unknown samples
                 ignores ``reset_early``, through a copy of the        (``fetchN_ready`` in a + 2),
                 design file                                           status 1
``xcheck``       copies of the RTL whose ``scan_out`` tie-off is       960 and 120 bit samples not
                 ``8'hff`` and ``8'b0000_1000``                        0, status 1 each
``slvt``         copy of the synthesized netlist with every ``_R``     61.2%, status 1
                 cell renamed to ``_SL``
``slvt``         ``CHECKS_FINAL`` naming a database that does not      not found, status 1
                 exist
``slvt``         ``CHECKS_FINAL`` naming a copy of run 46's placed     100.0%, status 1
                 database with every LVT and RVT cell swapped to its
                 SLVT twin (43,753 cells)
``scan-shift``   own netlist of 40 scan flops in 8 chains, with        7 of 8, chain 3 returns no
                 the inverter in chain 3 replaced by a buffer          bit, status 1
``scan-shift``   run 11's tree database with a copy of its chain       8 of 8 chains,
                 file in which flops 200 and 1,400 of chain 3 are      13,414 of 13,416 flops in
                 swapped                                               order, status 1
``skew``         the test tree above                                   skew and unclocked sinks
                                                                       missed, status 1
===============  ====================================================  ==============================

The scan check was developed on that own netlist, which mixes the three
flavours and has an inverter and a buffer in its chains. Its intact version
passes with 8 of 8 chains.
