Run 31: the routed round on the slew nets signed off
====================================================

Run 31 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
of commit ``b1cec86`` in run 27's clone, on run 27's build, with the clone's
``flow/branches.tcl`` at ``18cad3f``'s text as in runs 28 and 29, so that
``make`` went on from the ECO stage on run 27's routed database. Against run
29 it changes the routed round (only nets over Liberty's 320 ps on extracted
parasitics, points beside the macro row 5 um clear of the channels' mouths,
the nets of the route stage's violations left as they are) and runs routed
rounds only while misses are left.

ECO
---

==========================================  =================  ==================  =================
Figure (flow, extracted)                    Routed (run 27)    After the Vt round  After round 1
==========================================  =================  ==================  =================
Setup, SS                                   -10.3 ps, 23 ends  +4.2 ps, 0 ends     +4.3 ps, 0 ends
Hold, SS / FF                               -2.4 / -6.2 ps     +4.5 / +0.3 ps      +4.5 / +0.3 ps
Pins over the slew limit, SS / FF           314 / 12           16 / 12             0 / 0
SLVT share of cells (ECO's count)           20.1%              20.2%               20.2%
==========================================  =================  ==================  =================

The Vt round repeated run 29's (12 setup, 72 slew, 5 hold and 7
useful-skew swaps). The routed round put one buffer on each of the four
read data nets left over the limit (``slice_out_data[225]``, ``[62]``,
``[177]`` and ``[237]``), two of them in slice 2's channel, and routed their
8 nets with every other net taken as routed and no clock net touched. The
router went from 256 violations after its first pass to 20 after its
fourth and stayed there (the route stage's own 20, no short). The round
took 16 minutes and was kept, and no second round ran, since nothing was
left to repair.

Sign-off
--------

``make signoff``'s own ``signoff run`` gave SIGNOFF FAIL, 27 checks passed:
``electrical`` failed only on the pending slew row, under which nothing
failed any more. With that row removed and the views and record of run 31,
``signoff run -j 4`` of the next commit on the same build gave **SIGNOFF
OPEN**, 29 checks passed, open: routing.

================================  =============================================================
Item                              Run 31
================================  =============================================================
Setup, func, SS / TT / FF         +5.1 / +75.2 / +111.2 ps
Hold, func and shift, SS/TT/FF    +4.5 / +4.8 / +0.3 ps
Setup, shift, SS                  +6.561 ns
Port registers from the mean      21.1 / 22.8 / 28.7 ps at SS / TT / FF (limit 47.15 ps)
Clock pin slew, TT                41.2 ps
Slew                              0 pins over 320 ps; worst 319.5 ps at SS
                                  (``u_slice1._2819_/A``)
LVS                               clean
Router violations                 20 (the route stage's): 15 M3 spacing to the supply, 5
                                  end-of-line on M2 and M3
IR drop, VDD / VSS                1.77 / 1.86%
Cell area                         9,398.8 um2
================================  =============================================================

The project's checks on the hand-off parasitics: skew 47.2 ps at SS and
45.5 ps at FF (target 40 ps, missed), from slice 2's ``waiting`` registers
at 617.4 ps to slice 3's north tag registers at 664.6 ps at SS; port
registers within 21.1 and 28.7 ps of the mean (target 30 ps, met);
four-state 0 unknown outputs; SLVT 25.1% synthesised and 23.0% placed;
scan 8 of 8 chains with 13,416 flops in order; floorplan met.

Weak points: the worst slew is 0.5 ps under the limit at SS, and hold at
FF is +0.3 ps, on ``u_request_crossbar.g_request[0].addr_q[39]`` to
``u_slice0.lookup_addr[39]``, a path that the Vt hold step did not raise
to its 5 ps margin (not traced). The 20 router violations stand at the
north mouths of slices 1 and 2 and are the route stage's, which the ECO
leaves as they are.
