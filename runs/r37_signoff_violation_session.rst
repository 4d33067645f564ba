Run 37: make signoff with the ECO's violation sessions
======================================================

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``bf72f3f`` in
a clean clone with an empty build folder, at the thread counts that the flow
pins (4 through the global-route stage, 12 for the router and the ECO, 8 for
``signoff run``). It took 285 minutes of wall time: synthesis to the tree about 31,
the global-route stage about 40, the route about 90 (with a B0 trial beside
it), the ECO 84, GDS and views 4, ``signoff run`` 28 and the project's
checks 9. ``make signoff`` ended with exit status 2, since ``signoff run``
is not at PASS and the skew check fails.

Cause
-----

Run 36 ended SIGNOFF OPEN on 6 router violations that the ECO's routed
round left: 4 end-of-line rules between a tag register's pin and the wire of
``u_slice2.u_tags_north._1426_`` at slice 2's north mouth, and 2 M3 spacing
markers between VSS and ``u_slice3.valid_clear[32]`` at the two supply via
stacks kept in slice 3's channel.

Fix
---

Commit ``bf72f3f`` gave the ECO violation sessions (flow/eco_violations.tcl):
the signal nets that the standing violations name lose their wires and are
routed again alone, and where the router then leaves violations on other
nets, the next session starts from the same database with those nets added.

==========================================  ===================  ===================
Figure                                      Run 36               Run 37
==========================================  ===================  ===================
Stages through the route (place repair,     run 27's             run 27's
tree skew, router counts)
Violations after the route stage            20                   20
After the ECO's supply step                 6                    6
After the routed round                      6                    6
Violation session 1 (2 nets, 17 min)        --                   3, 2 of them shorts
                                                                 (not kept)
Violation session 2 (4 nets, 21 min)        --                   1, no short (kept)
Sign-off routing rules                      6                    1
Flow setup / hold after the ECO, SS         +4.3 / +4.5 ps       +4.3 / +4.5 ps
Flow setup / hold after the ECO, FF         +108.5 / +0.3 ps     +108.5 / +0.3 ps
Wire length (sign-off)                      654,008 um           654,077 um
==========================================  ===================  ===================

The first session routed ``_1426_`` and ``valid_clear[32]``; the router
cleared the end-of-line rules but shorted ``_1426_`` with ``net2214`` on M2
and with ``_1395_`` on M3. The second routed those four nets and left one
marker, M3 spacing between VSS and ``valid_clear[32]`` at 169.912, 107.460
um, one of the two stacks that the supply step keeps in slice 3's channel
because its M2 rail has no other. The ECO keeps the first session that
leaves fewer violations and does not go on from it, so no third session ran.
The four rerouted nets changed no timing figure of the flow's measure.

Sign-off
--------

``signoff run`` (make signoff's own, 8 threads) gave **SIGNOFF OPEN**: 28
checks passed, and ``routing`` is open on its pending row, which still
quoted run 36::

   fail rules/Metal_Spacing/M3: 1 ... VSS and u_slice3.valid_clear[32] at 169.912 107.460 um

LVS, grid, IR drop (VDD 1.77%, VSS 1.86%), electrical (0 pins over slew or
capacitance at any corner; worst slew 319.5 ps at SS against 320 ps),
slack, clocks (clock pin slew 41.2 ps at TT; port registers 21.1 / 22.8 /
28.7 ps from the mean at SS / TT / FF against 47.15 ps), equiv, rtl,
gatesim (24 runs), mutants, drc and rebuilt passed; frozen, antenna,
levels and faults had nothing to judge, and record wrote its figures. The
``rtl`` check notes that 32 of its 42,336 compare points (the data macros'
``ce_in``) rest on 20,000 random cycles, not on a proof.

Worst slack by mode and corner (ns; setup, hold):

=====================  =====================  =====================  =====================
Mode                   SS                     TT                     FF
=====================  =====================  =====================  =====================
func (0.943 ns)        +0.0051, +0.0045       +0.0748, +0.0048       +0.1112, +0.0003
shift (10 ns)          +6.5609, +0.0045       +6.6468, +0.0048       +6.6832, +0.0003
=====================  =====================  =====================  =====================

runs/signoff.csv differs from run 36's in two figures: wire length 654,077
um (654,008) and power 82.2711 mW (82.2706). The project's checks: four-state 0
unknown outputs, SLVT 25.1% synthesised and 23.0% placed, scan shift 8 of 8
chains and 13,416 flops in chain order, floorplan targets met, port
registers 21.1 / 28.7 ps from the mean, and skew 47.2 / 45.5 ps over
registers and macro clock pins (missed), SS / FF, as in run 36.

What was not checked
--------------------

- The last marker was read in the database only, not in the layout
  picture: ``valid_clear[32]`` runs from ``u_slice3._2984_/Y`` (NOR2x1) to
  the input pin A of ``u_slice3.u_tags_north._2984_`` (INVx1), whose pin
  spans x 169.902 to 169.962 um and y 107.487 to 107.703 um, right beside
  the kept VSS stack at 169.912, 107.460 um. Any access to that pin meets
  the stack's M3 shape, so rerouting the net cannot clear it. A trial on
  this run's database (scripts outside the flow) found no free gap for the
  inverter, with a site of padding each side, in its own row or the two
  rows either side at least 0.4 um from the stack, and the legaliser, with
  a placement blockage over the marker, moved 75 cells (179 with a blockage
  four rows high); neither was routed. Moving the stack along its M2 rail
  instead was not tried.
- The DRC deck ran on 63 of the die's 315 windows, drawn by sign-off.
- B0 was not built to its end from this run (run 39 took its stages
  through global routing).
