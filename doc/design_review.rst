Design review
=============

The plan of ``cluster_icache`` was reviewed against the requirements before
design work, in three independent reads: normal operation; limits, errors and
mode changes; and the budgets. A second read of the plan gave R10 to R13. Each finding below was shown with a failing
case. The specification already contains each fix. The last column names the
test or run that covers the finding, and states where that test is still open.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Refill beats carried no line identity. Beats 0 and 1 of line A are
       written into slice 1, then the block is reset while the L2 is not. The
       first miss after reset, line B in the same slice, receives A's beats 2
       and 3 and becomes valid with A's chunks.
     - high
     - Every beat carries its 33-bit line address (``l2_fill_line``). A beat
       is written only into a slice with a matching open miss register, a fill
       completes only with all four bits of its beat mask, and other beats are
       discarded.
     - Bench: reset between beats 1 and 2 with the L2 model not reset, a miss
       to another line in that slice, and a data check of its hits. A stray
       beat and a repeated beat, each followed by hits on present lines.
   * - R2
     - A registered ``l2_req_ready`` made the hub take every request twice:
       with ready held high, the output still showed line A in the cycle after
       the hub took it.
     - high
     - ``l2_req_ready`` drives the pop of the L2 request queue directly. The
       queue sits at the north pins. This is the one input that is not
       registered first.
     - Bench: back-to-back misses in two slices with ready held high, and an
       assertion that no line is requested twice while its fill is open.
   * - R3
     - A disabled slice hung every warp that reached its lines. With slice 2
       disabled, every fetch with address bits 8:7 = 2 missed forever, and
       requests already on their way got no answer.
     - high
     - Lines of a disabled slice are served by the next enabled slice upward.
       The map is applied at queue entry, tags store the home bits (29-bit
       compares), a packet that would disable every slice is ignored, and a
       disabled slice answers stragglers with the miss flag.
     - Bench: each slice disabled in turn in mid-traffic with requests in
       every stage and a fill half done, straight-line code through 1 KB with a
       bound on replays, then re-enabled with a miss there filled.
   * - R4
     - The last beat of line L in cycle f and invalidate-all in cycle f + 1
       acted on the same edge. If the set won, L stayed valid with data from
       before the invalidate. A slice-enable change collided the same way.
     - high
     - Packets pass the same stages as beats, so a packet acts after every beat
       before it, open fills are marked dropped, and a beat and a packet can
       no longer act on the same edge. The clear is still given priority.
       The protocol model found that collision unreachable.
     - Bench: the gap between the last beat and an invalidate-all packet swept
       from zero to four cycles, and the same for a slice-enable packet. The
       slice pipeline model of the protocol check covers the pair.
   * - R5
     - Scan shift hold was never repaired. With ``scan_enable`` held at 1 in the
       flow's SDC, OpenSTA passed no clock through the clock gates, so about
       12,000 scan links got no hold repair and failed at the fast corner.
     - medium
     - The flow's SDC leaves ``scan_enable`` free at the 943 ps clock, so the
       shift paths are timed and hold-repaired. Case analysis is used only in
       the sign-off SDCs.
     - Flow SDC as stated. Shift-mode timing at the fast corner on the first
       routed database is open until routing exists.
   * - R6
     - A replaying warp had no bound on getting its fill. With one miss
       register per slice and a hub of fixed latency, the register always
       freed in the same port's phase, and another port was refused
       indefinitely.
     - medium
     - Four miss registers per slice, one for each port. Duplicate lines are
       refused by a compare against all four. The core orders the replays of
       its own warps.
     - Bench: a fixed-latency L2 model with misses from every port to one slice
       and a bound on replays per fetch, for at most four lines in a set. The
       protocol model showed that with more lines in one set than ways a line
       can be evicted before its port replays, so the bound holds only for
       such a working set.
   * - R7
     - With macros counted in utilisation, a strip of one eleventh of the free
       area gave 52.4%, not 55%, and the first outline (238 by 158 um) was 28%
       on the other measure.
     - high
     - Utilisation is the standard-cell area over the core area that the
       macros leave free. The A0 core is about 199 by 133 um and B0's strip is
       (core - macros) / 11, about 7 um.
     - The floorplan check script computes this utilisation on the placed
       database. The B0 strip rule is held there once B0 exists.
   * - R8
     - A 47.44 um slice placed at a 47.4 um pitch overlapped its neighbour's
       macro by 0.04 um at three boundaries.
     - medium
     - The slice pitch is derived from the macro width and the channel and
       rounded up to the placement grid.
     - The floorplan check script (macro overlap and grid) and sign-off's
       macros check on the floorplan database.
   * - R9
     - pdngen's default via arrays between M6 and M7 straps put V6 cuts 34 nm
       apart, against a 45 nm rule.
     - medium
     - The M6 to M7 connections, macro grids included, get a cut pitch that
       meets the rule.
     - Sign-off drc on the first routed database, open until routing exists.

   * - R10
     - Two open misses could own one way. With the set's pointer at way 0,
       port 0 misses A and holds way 0 while the L2 is slow. Port 1 misses B,
       C and D, which take ways 1 to 3 and fill, and then E, which finds the
       pointer back at way 0. Had E taken way 0, A's beats would make it valid
       and E's beats would then overwrite it, so a hit on A would return E's
       instructions.
     - high
     - A lookup whose victim way is held by an open register that is not
       dropped opens no fill and is answered with the miss flag, and the
       pointer does not move. A dropped register never writes, so its way
       can be taken.
     - Bench review run, victim way held by an open miss: E is refused with no
       L2 request while A is open, then A hits with A's data and E is filled
       once.
   * - R11
     - A slice-enable change could strand a miss register. With slice 0 off,
       port 0's miss on X opens in slice 1. A packet enables slice 0 before
       X's beats return. Had beats been matched only in the slice that the
       new map names, slice 1's register would never close, and every later
       port 0 miss in slice 1 would be refused until a reset.
     - high
     - Every slice compares each beat with all of its own open registers,
       whatever the map says, and a dropped register collects its beats
       without writing and then closes.
     - Bench review run, slice-enable change during a miss, including a
       request that was queued under the old map and looked up after the
       change, swept over nine timings.
   * - R12
     - Shift-mode sign-off could time no gated flop. With ``scan_enable`` held
       at 1, OpenSTA passes no clock through the clock gates, so no scan
       link would get a hold check in either sign-off mode.
     - none
     - The case does not hold at sign-off. The sign-off timer reads the ICG
       cell with a Liberty view whose clock arc is not conditioned on the
       enables, so a gate held at 1 by ``scan_enable`` passes the clock. In
       the early sign-off run of the placed database every one of the 13,416
       flip-flops is a clock sink of ``scan_clk`` in ``shift``, and the scan
       inputs get setup and hold checks. The flow's own SDC leaves
       ``scan_enable`` free, so the flow repairs the same paths.
     - Sign-off timing in ``shift`` at the fast corner on the routed
       database, whose hold paths end at the scan inputs.
   * - R13
     - Beats of a request from before a reset could fill a miss opened after
       it. The hub has read the old code of X, the block alone is reset, and
       the first fetch after reset misses X. The old beats carry X's line
       address and would be written, so X would become valid with stale
       code.
     - high
     - The interface requires ``rst_n`` to stay low until the hub has
       returned or cancelled every request of this block. Beats during reset
       have no effect.
     - Bench review run, reset during an outstanding miss: beats from cycle a,
       from a + 1, and cancelled, then a fetch in the first accepted cycle
       after reset that misses, is requested again and hits with the new
       data.

Notes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Note
     - Change
     - Covered by
   * - A handshake that left reset together with the logic behind it could
       accept a transfer into logic still in reset.
     - ``fetchN_ready`` and ``l2_req_valid`` take reset from the pin register,
       one stage ahead of the logic.
     - Bench reset run: reset in mid-traffic, no transfer accepted in reset,
       and every request accepted after reset answered.
   * - The latency bound holds only for a request that meets no contention.
     - The bound is stated for an empty queue and no other head for the slice.
     - The workload's latency figure is measured on such requests.
   * - ``LINES_PER_SLICE`` can only be 32 or 64.
     - At 32 the floorplan is redrawn for the larger macro.
     - The cell count of the first synthesis (run records).
   * - A clock gate enabled from a port through logic breaks the port budget.
     - Input banks are gated by registered state and take the port's valid as
       a data enable.
     - The early sign-off run's port and register checks in CI.
