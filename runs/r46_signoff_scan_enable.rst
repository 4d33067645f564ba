Run 46: A0 from a clean clone, signed off with scan_enable timed in shift
=========================================================================

Run 46 is ``make gds`` of commit ``7c98d88`` in a fresh clone with an
empty build folder, at the thread counts that the flow pins (4 through the
global-route stage, 12 for the router and the ECO), followed in the same
clone, after a pull to ``8203302``, by ``make signoff-a0
SIGNOFF_FLAGS=--record`` (views, ``signoff run`` at 8 threads, the
project's checks on the final database, the floorplan check and the
``scan_enable`` report). The commits between ``7c98d88`` and ``8203302``
change the Makefile, scripts/checks.mk, the project's report scripts and
documents, and no file that a flow stage reads; the stage stamps were
unchanged after the pull, and no stage ran again.

Against run 43, two things are new:

- ``constraints/shift.sdc`` no longer holds ``scan_enable`` at 1 by case
  analysis. It has the shift budget of every input (3 ns outside, 0 min),
  so sign-off times its tree to every scan enable and clock gate test
  enable at 10 ns. Functional paths are now timed in ``shift`` too.
- The project's SLVT, scan-shift and skew checks are given the final
  database (``build/flow/eco.odb``) by name.

Times: synthesis to the placed database 10 minutes, scan stage under 1, tree
stage 7, global-route stage 20, route 50, ECO 65, GDS under 1, views 3,
``signoff run`` 16, project checks and reports 6. No other job ran beside
it but a CI dry run during the global-route stage and B0's first stages
during sign-off.

What repeated
-------------

==========================================  ===================  ===================
Figure                                      Run 43               Run 46
==========================================  ===================  ===================
SLVT share, placed (project check)          23.0%                23.0%
End of the global-route stage: setup /      -1.76 / +8.05 ps,    -1.76 / +8.05 ps,
hold, skew SS / FF                          67.1 / 47.8 ps       67.1 / 47.8 ps
Router violations after its last pass       20                   20
ECO sessions: violations left               6, 6, 3, 1, 1, 0     6, 6, 3, 1, 1, 0
ECO's skew after its last round, SS / FF    47.2 / 45.5 ps       47.2 / 45.5 ps
Hand-off views                              views/a0             views/a0 (the
                                                                 ``rebuilt`` check
                                                                 passed)
==========================================  ===================  ===================

Run 43's databases were not kept on this machine, so the databases were
not compared byte for byte; the figures above and every sign-off figure
that both runs measure are equal.

Sign-off
--------

``signoff run`` gave **SIGNOFF PASS**: 29 checks passed, and 5 had nothing
to judge (frozen, antenna, levels, faults and record, which wrote its
figures to runs/signoff.csv). Two recorded figures changed, both from the
shift SDC: ``exceptions`` 2 to 1 (the case analysis in ``shift`` is gone)
and ``timed_endpoints`` 58,856 to 72,654. The other twelve equal run 43's.

Worst slack by mode and corner (ns; setup, hold):

=====================  =====================  =====================  =====================
Mode                   SS                     TT                     FF
=====================  =====================  =====================  =====================
func (0.943 ns)        +0.0051, +0.0045       +0.0748, +0.0048       +0.1112, +0.0003
shift (10 ns)          +6.1024, +0.0045       +6.3348, +0.0048       +6.4522, +0.0003
=====================  =====================  =====================  =====================

The worst setup path of ``shift`` is now from ``scan_enable`` at every
corner: at SS into the test enable of
``u_slice1.u_tags_north.g_set[2].g_way[0].u_entry_gate.u_icg``, at TT and
FF into that of ``u_fill_unit.u_refill_data_gate.u_icg`` (run 43: +6.5609
ns at SS, from another input). The worst hold path of ``shift`` at FF is a
functional path (``u_request_crossbar.g_request[0].addr_q[39]`` to
``u_slice0.lookup_addr[39]``), the same +0.3 ps as in ``func``. The port
register check of ``shift`` now counts all 13,416 registers as port
registers (through ``scan_enable``): 29.9 ps from the mean at SS, against
0.5 ns (``func``: 2,211 registers, 21.1 / 22.8 / 28.7 ps at SS / TT / FF,
against 47.15 ps).

``scan_enable``
---------------

``make scan-enable`` (scripts/scan_enable_timing.tcl, the shift SDC on the
final database with the hand-off parasitics):

===========================================  ==============  ==============
Figure                                       SS              FF
===========================================  ==============  ==============
endpoints (scan enables, test enables)       13,416, 382     13,416, 382
worst setup slack                            6,107.7 ps      6,450.9 ps
worst hold slack                             +48.6 ps        +23.1 ps
settle time (10 ns - 3 ns - setup slack)     892.3 ps        549.1 ps
===========================================  ==============  ==============

From sign-off's own SS setup slack (6.1024 ns) the settle time is 897.6
ps, and the integration notes ask for 900 ps between a change of
``scan_enable`` at the port and the next rising edge at ``clk``.

Project checks
--------------

Four-state 0 unknown outputs. SLVT 25.1% synthesised, 23.0% placed and
**20.2% of the 58,324 standard cells of the final database** (11,807
SLVT), against 32%. Scan shift 8 of 8 chains, 13,416 of 13,416 flops in
chain order, on the final database. Floorplan targets met on the placed
database (51.9% of the free core, aspect 1.500). Port registers 21.1 /
28.7 ps from the mean (met), and skew 47.2 / 45.5 ps over registers and
macro clock pins against 40 ps (missed, listed in signoff/pending), SS /
FF, on the final database with the hand-off parasitics. ``make
signoff-a0`` ended with exit status 2, from the skew check.

What was not run
----------------

- ``make signoff`` as a whole: its B0 part (``make signoff-b0``) was not
  run to its end. B0's stages were started from this run's final database
  while sign-off ran, and had not reached routing when the session ended.
- The pictures and the layout picture were not made again; the committed
  ones are run 40's.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
