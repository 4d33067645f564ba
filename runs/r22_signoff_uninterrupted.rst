Run 22: make signoff of the final flow, uninterrupted
=====================================================

Run 22 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``3a74bbf`` (RTL
``c97ea3d``), the flow of run 21's last resumption, in which the hold ECO
routes every signal net again. It ran once from the start to its end with no
stop and no resumption, in 2 h 3 min, and shared the machine with run 21's
ECO and sign-off for its first hour:

==================================  ===========
Stage                               Time
==================================  ===========
Synthesis                           2 min
Floorplan, grid, global placement   8 min
Placement and scan                  1.5 min
Tree                                15 min
Global route                        15.5 min
Detailed route (router 22.7 min)    26.5 min
Hold ECO (router 20.2 min)          27 min
GDS and hand-off views              4.5 min
``signoff run``, 8 threads          20 min
Project checks                      3 min
==================================  ===========

::

   [INFO DRT-0199]   Number of violations = 0.
   eco: 37 pins to mend, 32 short of room
   eco: 45 buffers
   SIGNOFF FAIL cluster_icache (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sign-off failed on the same three rows of signoff/pending as run 21's
(routing, DRC and LVS pass and the rows no longer match a failing item).
Those rows were removed, and ``signoff run`` was run again on run 22's
build from the clone pulled to commit ``522f4e9`` (``make signoff-run
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``; the flow's stamps were unchanged
and no stage ran again), with the bench's new reset case, in 18 minutes:

::

   SIGNOFF OPEN cluster_icache (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first sign-off's. This is the complete report of the
routed A0: every check ran, and every failing item stands on a row of
signoff/pending with its figure.

Run 21 and run 22 differ
------------------------

The two runs read the same scripts up to the route stage and ran at the same
thread count, yet their databases part in the tree stage: the detailed
placer's mirroring after the tree left a total wire length of 477,588.9 um
in run 21 and 477,588.5 um in run 22, and everything after differs. The
global router then saw 590,070 and 590,072 tracks on M2, the repair on the
global routes ended at +0.0 / -0.4 ps in run 21 and -14.3 / -3.2 ps in run
22, and the router took seven passes instead of six, also to no violation.
The flow is therefore not repeatable to the bit between runs on this
machine, and a figure of one run can differ in the next by the amounts
below.

=====================================================  ==================  ==================
Figure                                                 Run 21              Run 22
=====================================================  ==================  ==================
Setup / hold at the end of the global-route stage      +0.0 / -0.4 ps      -14.3 / -3.2 ps
Router passes to no violation                          6                   7
Hold ECO pins, short of room, buffers                  98, 20, 118         37, 32, 45
Setup, func, SS (sign-off)                             -52.7 ps, 48 ends   -55.0 ps, 120 ends
Hold, func and shift, SS / TT / FF (sign-off)          -1.7 / -0.9 /       -8.7 / -11.5 /
                                                       -3.0 ps             -14.3 ps
Hold endpoints missed at FF                            4                   54
Clock pin slew at TT (sign-off)                        113.2 ps, 11 pins   125.6 ps, 20 pins
Liberty slew misses, SS / TT / FF                      75 / 24 / 28        112 / 22 / 38
Skew over registers and macros, SS / FF (project)      103.8 / 63.8 ps     123.6 / 62.7 ps
Port registers from the mean, SS / FF (project)        40.0 / 29.8 ps      35.1 / 26.3 ps
Mutants caught, all / control                          29 of 30 / 20 of    30 of 30 / 20 of
                                                       20                  20, one more
                                                                           proved equivalent
Power, workload at TT                                  82.8 mW             82.7 mW
Static IR drop, VDD / VSS                              2.27% / 2.26%       2.25% / 2.23%
Cell area (sign-off)                                   8,637.5 um2         8,620.7 um2
=====================================================  ==================  ==================

Routing, LVS and DRC on the judged rules were clean in both, and every
other check passed in both.

Worst slack of run 22's sign-off by mode and corner (ns; setup, hold):

===========================  ===================  ===================  ===================
Mode                         SS                   TT                   FF
===========================  ===================  ===================  ===================
``func`` (0.943 ns)          -0.0550, -0.0087     +0.1010, -0.0115     +0.1382, -0.0143
``shift`` (10 ns)            +6.4558, -0.0087     +6.5863, -0.0115     +6.6611, -0.0143
===========================  ===================  ===================  ===================

The worst setup path runs from ``u_slice3.result_select[0]``, clocked at
632 ps through ``clock_branch_3``, to the enable of one of slice 3's north
tag entry gates, clocked at 432 ps through ``clock_branch_1`` in slice 0's
column; 120 endpoints miss, all at slice 3's tag entry gates and data
macros. Every hold miss is behind ``l2_fill_data`` into the fill unit's data
register, where the ECO found that setup at SS left room for fewer buffers
than hold at FF needed on 32 of its 37 pins.

The mutant of the fill unit's reset term that survived in run 21 was
reported proved equivalent in run 22, as in runs 12 and 18 and in the CI dry
run of ``522f4e9``, and survived again in the CI dry run of ``c08d08f``,
all with the same RTL; why sign-off's proof decides it differently between
runs was not found.
