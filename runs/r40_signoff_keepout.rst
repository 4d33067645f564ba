Run 40: make signoff with the ECO's keep-out sessions
=====================================================

Run 40 is ``make signoff SIGNOFF_FLAGS=--record`` in run 37's clone and
build folder, started at commit ``4906c46`` (the ECO's keep-out sessions).
The stamps hash their inputs' content, so every stage through the route
was run 37's and the ECO stage ran again in full, followed by the GDS, the
hand-off views, ``signoff run`` and the project's checks, at the pinned
thread counts (12 for the ECO, 8 for ``signoff run``). Commit ``5443fd1``,
which changes only the physical design manual and takes the routing row
out of signoff/pending, was pulled into the clone while the ECO ran and is
the commit that ``signoff run`` read; no file of the flow differs between
the two. It took about 174 minutes of wall time: the ECO
131, GDS and views 4, ``signoff run`` 29 and the project's checks 9, with a
B0 trial beside it at 3 threads. ``make signoff`` ended with exit status
2, since the skew check fails.

Cause
-----

Run 37 ended SIGNOFF OPEN on one router violation: M3 spacing between VSS
and ``u_slice3.valid_clear[32]`` at 169.912, 107.460 um, beside one of the
two supply via stacks that the ECO keeps in slice 3's channel because its
M2 rail has no other. The net's load pin lies under the stack's M3 pad,
and the router left the net's M3 wire on the track beside the pad.

Fix
---

Commit ``4906c46`` gave the ECO keep-out sessions (flow/eco.tcl,
flow/eco_violations.tcl): a spacing violation between a supply net and a
signal net that stands after the violation sessions gets a routing
obstruction over the marker, the gap between the pad and the wire, and the
named nets are routed again, with the nets of new violations added in the
next session, as in the violation sessions. The obstruction is removed
before the database is written. Four trials on run 37's final database,
at 12 threads, came first:

==========================================================  ===================================
Trial                                                        Router violations after it
==========================================================  ===================================
Move the inverter to the nearest free sites (0.86 um east,   2: its output net on the track
one row down), route its two nets                            beside the pad, and a short on M2
Obstruction over the pad, one track pitch wider each side,   3: two wires already beside the
route ``valid_clear[32]``                                    pad against the obstruction, a
                                                             short on M4 with a clock net
Obstruction over the marker, route ``valid_clear[32]``       1: a short on M3 with
                                                             ``u_slice3.result_line[21]``
The same with ``result_line[21]`` added                      0; sign-off's routing check on
                                                             that database passed
==========================================================  ===================================

==========================================  ===================  ===================
Figure                                      Run 37               Run 40
==========================================  ===================  ===================
Stages through the route                    run 27's             run 37's (reused)
After the ECO's supply step                 6                    6
After the routed round                      6                    6
Violation session 1 (2 nets)                3, 2 shorts          3, 2 shorts (not
                                            (not kept)           kept), 22 min
Violation session 2 (4 nets)                1 (kept)             1 (kept), 18 min
Keep-out session 1 (1 net)                  --                   1, 1 short (not
                                                                 kept), 19 min
Keep-out session 2 (2 nets)                 --                   0 (kept), 21 min
Flow setup / hold after the ECO, SS         +4.3 / +4.5 ps       +4.3 / +4.5 ps
Flow setup / hold after the ECO, FF         +108.5 / +0.3 ps     +108.5 / +0.3 ps
Sign-off routing rules                      1                    0
Wire length (sign-off)                      654,077 um           654,091 um
ECO stage                                   84 min               131 min
==========================================  ===================  ===================

Every session before the keep-out sessions repeated run 37's to its
figures, as the pinned thread count makes them.

Sign-off
--------

``signoff run`` (make signoff's own, 8 threads, about 29 minutes) gave
**SIGNOFF PASS**: 29 checks passed, and frozen, antenna, levels, faults
and record had nothing to judge (record wrote its 14 figures to
runs/signoff.csv). The ``routing`` check: 0 of 59,835 signal nets open, 0
shorts, 0 violations, 0 nets above M7. Every other figure equals run 37's:
LVS clean (metal traced to cell pins), DRC 0 judged markers on 63 of the
die's 315 windows (36,075 markers in 14 rules that stock blocks break too,
not judged), IR drop 1.77% on VDD and 1.86% on VSS, electrical 0 pins over
slew or capacitance at any corner (worst slew 319.5 ps at SS against 320
ps), clock pin slew 41.2 ps at TT, port registers 21.1 / 22.8 / 28.7 ps
from the mean at SS / TT / FF against 47.15 ps, power 82.2712 mW,
gatesim 24 of 24, mutants 29 of 30 and 20 of 20 (the fill unit's reset
term mutant survived, as in earlier runs on a loaded machine), rebuilt 6
of 6 (the committed views were run 37's), and equiv and rtl proved, with
32 of rtl's 42,336 compare points (the data macros' ``ce_in``) on 20,000
random cycles.

Worst slack by mode and corner (ns; setup, hold):

=====================  =====================  =====================  =====================
Mode                   SS                     TT                     FF
=====================  =====================  =====================  =====================
func (0.943 ns)        +0.0051, +0.0045       +0.0748, +0.0048       +0.1112, +0.0003
shift (10 ns)          +6.5609, +0.0045       +6.6468, +0.0048       +6.6832, +0.0003
=====================  =====================  =====================  =====================

The project's checks: four-state 0 unknown outputs, SLVT 25.1% synthesised
and 23.0% placed, scan shift 8 of 8 chains and 13,416 flops in chain
order, port registers 21.1 / 28.7 ps from the mean, floorplan targets met (51.9% of the free core placed, aspect 1.500), and skew 47.2 / 45.5 ps over
registers and macro clock pins (missed, listed in signoff/pending), SS /
FF.

What was not checked
--------------------

- The keep-out session's wires near the kept stack were read in the
  router's report and in sign-off's routing check only, not in the layout
  picture.
- The obstruction is written as the marker's box; where a marker lies on
  a pad's far side from a load pin, the rule was not tried.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
- B0 was not built from this run's database.
