Run 43: make signoff of A0 from a clean checkout
================================================

Run 43 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``edb0ade`` in
a fresh clone with an empty build folder, at the thread counts that the
flow pins (4 through the global-route stage, 12 for the router and the
ECO, 8 for ``signoff run``), run once from synthesis to its end without a
stop. It is the confirmation run that run 40 was not: run 40 reused run
37's stages through the route and ran in run 37's clone. Beside it ran
B0's runs 44 and 45 at 4 threads and a CI dry run. It took 356 minutes
of wall time: synthesis to the tree about 44, the global-route stage 48,
the route 102, the ECO 129, GDS and views 3, ``signoff run``
24 and the project's checks 6. ``make signoff`` ended with
exit status 2, since the skew check fails.

What repeated
-------------

==========================================  ===================  ===================
Figure                                      Run 40 (run 37's     Run 43
                                            stages, then ECO)
==========================================  ===================  ===================
Placed and tree-stage databases             run 37's             byte for byte run 37's
Skew after the tree, SS (flow estimate)     34.5 ps              34.5 ps
End of the global-route stage: setup /      -1.76 / +8.05 ps,    -1.76 / +8.05 ps,
hold, skew SS / FF                          67.1 / 47.8 ps       67.1 / 47.8 ps
Router violations after its last pass       20                   20
Routed database (``final.odb``)             run 37's             byte for byte run 37's
ECO sessions: violations left               6, 6, 3, 1, 1, 0     6, 6, 3, 1, 1, 0
Final database (``eco.odb``)                its own              byte for byte run 40's
Sign-off verdict                            SIGNOFF PASS         SIGNOFF PASS
==========================================  ===================  ===================

The global-route stage's database differs from run 37's by 8 bytes in
one of the database's internal tables, with every figure of its log the
same; the routed database that the router wrote from it is run 37's byte
for byte. The difference was not traced further.

Sign-off
--------

``signoff run`` (make signoff's own, 8 threads) gave **SIGNOFF PASS**: 29
checks passed, and 5 had nothing to judge (frozen, antenna, levels, faults
and record, which wrote its figures to runs/signoff.csv; the file equals
the committed one). Every figure equals run 40's: routing 0 violations,
wire length 654,091 um, power 82.2712 mW, IR drop 1.86% (13.05 mV, the
worse rail), DRC 0 judged markers (36,075 stock markers not judged), clock
pin slew 41.2 ps at TT, port registers 28.7 ps from the mean at the worst
corner, mutants 29 of 30 (96.7%) and 20 of 20. The hand-off views it
built equal the committed views/a0 file for file.

Worst slack by mode and corner (ns; setup, hold):

=====================  =====================  =====================  =====================
Mode                   SS                     TT                     FF
=====================  =====================  =====================  =====================
func (0.943 ns)        +0.0051, +0.0045       +0.0748, +0.0048       +0.1112, +0.0003
shift (10 ns)          +6.5609, +0.0045       +6.6468, +0.0048       +6.6832, +0.0003
=====================  =====================  =====================  =====================

The project's checks: four-state 0 unknown outputs, SLVT 25.1%
synthesised and 23.0% placed, floorplan targets met, scan flops 100% in chain
order, port registers 21.1 / 28.7 ps from the mean (met), and skew 47.2 /
45.5 ps over registers and macro clock pins against 40 ps (missed, listed
in signoff/pending), SS / FF. The target's exit status 2 comes from
the skew check.

What was not checked
--------------------

- The layout picture, the placement and clock pictures and the committed
  views were not made again from this run where they equal run 40's.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
- B0 was not built from this run's database.
