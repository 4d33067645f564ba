Run 21: make signoff to a clean route
=====================================

Run 21 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``9e2f863`` (RTL
``c97ea3d``): the clock trunk with its nets named apart from their buffers,
the tree built without the tree builder's double-spacing rule on the clock
nets, and the router let run to no violation or its twentieth pass. It ran
from synthesis to the end of the route stage in 64 minutes without a stop:
synthesis 2 minutes, placement and scan 7, the tree stage 14, global routing
17 and detailed routing 24, of which the router took 20 minutes on 12
threads at 11.9 GB. The tree and global-route figures repeat run 20's,
which started from run 18's scan database.

::

   clock trunk: column 4 at x 169.4 um, 9 sinks
   clock core_clk slow: 13416 registers, mean latency 564.6 ps, 542.9 to 589.0 ps, skew 46.1 ps
   clock core_clk slow: 13416 registers, mean latency 588.1 ps, 555.3 to 638.1 ps, skew 82.8 ps
   [INFO DRT-0199]   Number of violations = 20559.
   [INFO DRT-0199]   Number of violations = 2887.
   [INFO DRT-0199]   Number of violations = 2287.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The second clock line is the end of the global-route stage. Column 4 is
slice 3's: only 9 of the 386 clock sinks on the clock port (clock gates and
registers) stand in it.

The hold ECO
------------

The routed database was clean, so for the first time the hold ECO went on
to mend what it found on the extracted routes: 98 data pins, of which 20
had less setup slack at the slow corner than their hold miss needed. It
stopped three times, and each time the clone was pulled to the fixing
commit and ``make signoff`` resumed, which reran the ECO stage alone:

::

   [ERROR DRT-1231] Pin u_slice2.u_tags_north.g_set\[10\].g_way\[0\].entry_q\[29\]$_DFF_P_/SE does not have access point

1. ``9e2f863``: the router, started on the nets that lost a pin to a new
   buffer, stopped in its first pass with DRT-1231 on the scan enable pin
   of a tag register whose net had not changed.
2. ``69cfae1`` routed the nets of every cell within a row and 1 um of a
   new buffer again too. It looked up the new buffers by the name given to
   ``insert_buffer`` and found none ("invalid command name NULL"), since the
   resizer names the cells itself. ``0148c41`` finds them by placement
   status (every other cell is locked during legalisation): 118 new cells,
   884 cells beside them, 1,599 nets routed again. The router stopped on
   the same pin with the same error.
3. ``3a74bbf`` removes every signal wire after the incremental global route
   and lets the router route the whole design from its global routes. It
   reached no violation in seven passes (20,940, 2,967, 2,228, 81, 9, 9, 0)
   and 21 minutes at 12.7 GB, while run 22 shared the machine.

Each stop cost the ECO's find session and placement, about 9 minutes.

Sign-off
--------

::

   SIGNOFF FAIL cluster_icache (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row cluster_icache:routing: remove the row

Routing, DRC and LVS failed only on their rows of signoff/pending, which
run 18 had left and which no longer matched a failing item: every other
item of the three passed (no router violation or short, no open of 47,785
nets, no DRC marker in the rules that stock blocks don't break). Those rows
were removed after the run. Every check ran, and every item that fails
stands on a row of signoff/pending with its figure. The DRC deck ran on 63
of the die's 315 windows, as sign-off draws them; the other 252 were not
checked.

=====================================================  ==================  ==================
Figure                                                 Run 18              Run 21
=====================================================  ==================  ==================
Setup / hold at the end of the global-route stage      -25.2 / -1.2 ps     +0.0 / -0.4 ps
Skew at the end of the global-route stage, SS / FF     64.9 / 61.2 ps      82.8 / 56.6 ps
Router violations after the last pass                  6,351 (third)       0 (sixth)
Router markers (sign-off)                              5,504 in 35 rules   0
LVS shorts                                             224                 0
DRC markers (deck, judged rules)                       224 in 11 rules     0
Hold ECO                                               46 pins left        98 pins, 118 buffers
Setup, func, SS (sign-off)                             -35.3 ps, 67 ends   -52.7 ps, 48 ends
Hold, func and shift, SS / TT / FF (sign-off)          +3.4 / -2.1 /       -1.7 / -0.9 /
                                                       -9.8 ps             -3.0 ps
Hold endpoints missed at FF                            61                  4
Clock pin slew at TT (sign-off)                        100.3 ps, 12 pins   113.2 ps, 11 pins
Liberty slew misses, SS / TT / FF                      72 / 41 / 77        75 / 24 / 28
Skew over registers and macros, SS / FF (project)      79.9 / 58.2 ps      103.8 / 63.8 ps
Port registers from the mean, SS / FF (project)        26.2 / 21.7 ps      40.0 / 29.8 ps
Equivalence, rtl, structure, crossings, gatesim        not run             pass
Power, workload at TT                                  not run             82.8 mW
Static IR drop, VDD / VSS                              not run             2.27% / 2.26%
Cell area (sign-off)                                   8,623.3 um2         8,637.5 um2
=====================================================  ==================  ==================

Worst slack of run 21's sign-off by mode and corner (ns; setup, hold):

===========================  ===================  ===================  ===================
Mode                         SS                   TT                   FF
===========================  ===================  ===================  ===================
``func`` (0.943 ns)          -0.0527, -0.0017     +0.0884, -0.0009     +0.1248, -0.0030
``shift`` (10 ns)            +6.4529, -0.0017     +6.5854, -0.0009     +6.6602, -0.0030
===========================  ===================  ===================  ===================

The 48 setup misses all end at slice 3's two data macros. The worst starts
at ``u_slice3.lookup_select[8]``, whose clock gate hangs on
``clock_branch_1`` (slice 0's column), and reaches the east macro's
``addr_in[3]`` through 806 ps of logic and buffers, one of them 102 ps. The
macro's clock pin is reached at 524 ps, 119 ps before the launching
register's, and the last 77 ps of that through a ``BUFx2`` that drives the
pin's 25 fF at a slew of 157 ps. Without the spacing rule slice 3's macros
are 39.5 ps ahead of the registers' mean and the other six between 2.9 ps
ahead and 20.8 ps behind; the rule had kept the routed clock spread lower
(79.9 ps in run 18). The worst hold misses are ``l2_fill_data[248]`` into the
fill unit's data register at FF, one of the 20 pins where setup left room
for one buffer and hold wanted three, and two scan inputs at SS.

The mutant check drew the same 30 mutants as in runs 12 and 18, and found
one survivor: ``rtl/fill_unit.sv``, the reset term of ``fill_valid`` stuck
at 0. Runs 12 and 18 reported that mutant proved equivalent; here the
sequential proof found the outputs differ in frame 7 from its start state,
and the bench did not see it. By reasoning on the RTL the mutant changes
no output from any state reached after the first clock edge, since
``fill_valid`` is read only together with a slice's open miss registers and
the slices' reset, loaded from the same register as the fill unit's, closes
them all in the same cycle. The bench's reset run then gained three resets
with the hub's owed beats in every cycle from a + 1 to r + 1, checked to
have no effect; it passes on the RTL and on the mutant alike. The start
state of the proof's counterexample was not read.

The sign-off and the project's checks ran at ``3a74bbf``, the commit of
the last resumption, whose four-state check includes the check of
``scan_out``. The macros' timing views are typical only, so paths through
``fakeram_256x128`` are estimates, as are power and IR drop, which take the
macros' power from their Liberty view.
