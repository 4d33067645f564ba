Run 24: make signoff with the slice fences
==========================================

Run 24 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``5e0be8e`` (RTL
``c97ea3d``), with the fences of run 23, the north control pins at the
centre of the edge, the macros balanced to the registers' mean, balance
chains ending in a ``BUFx4`` at registers and macros, no placer mirroring,
and the global-route stage's repair margins of 40 ps (setup) and 11 ps
(hold). The hold ECO is run 22's. The machine ran other work beside it.

Placement and tree
------------------

Global placement left every slice's cells in its own column, as in run 23.
The place stage built the scan enable tree (3,271 buffers on 1,208 nets in
its design repair) and ended at 0.0 ps of setup with ideal clocks. The tree
stage's balance found its target at 651.4 ps, about 100 ps later than run
23's 554.0 ps on the old pin order, and left gate branches from -12.0 to
+33.1 ps of it.

The flow no longer mirrors cells after legalisation (runs 21 and 22 parted
there). A trial of the same content on 8 threads, run while run 24 ran on
12, gave byte-identical ``global.odb``, ``placed.odb``, ``scan.odb``,
``balanced.odb`` and ``cts.odb`` (md5 ``3c838d0b...`` for ``cts.odb``); the
stamps show the same input hashes.

==============================================  ====================  ====================
Figure                                          Run 22                Run 24
==============================================  ====================  ====================
Setup / hold at the end of the tree stage       -32.5 / -3.7 ps       -15.4 / -1.4 ps
Skew, registers, SS / FF, after the tree        46.1 / 41.2 ps        43.7 / 37.3 ps
Port registers from the mean, SS, after tree    -13.0 to +12.8 ps     -17.9 to +18.2 ps
Macros from the mean, SS, after the tree        -34.1 to +26.0 ps     -2.2 to +66.0 ps
Setup / hold after global routing, no repair    --                    -128.9 / -25.1 ps
Setup / hold at the end of the stage            -14.3 / -3.2 ps       -32.8 / +7.2 ps
Setup TNS at the end of the stage               -88.9 ps              -180.1 ps
Hold buffers of the resizer in the stage        74                    1,218
Skew, registers, SS / FF, end of stage          95.3 / 54.3 ps        55.0 / 43.2 ps
Port registers from the mean, SS / FF           -18.0 to +16.5,       -16.0 to +27.3,
                                                -22.1 to +13.9 ps     -23.0 to +13.2 ps
Macros from the mean, SS, end of stage          -42.1 to +24.2 ps     -1.7 to +75.5 ps
Global route wire length, resources used        685,639 um, 28.86%    797,513 um, 33.64%
Cell area at the end of the stage               8,762 um2             9,867 um2
==============================================  ====================  ====================

The worst setup path at the end of the global-route stage runs from
``l2_req_ready`` through the request queue's pop in the fill unit (six
gates, 180 ps) into slice 3's ``waiting`` registers, whose gate's
registers are clocked 46 ps ahead of the mean::

   515.00 1221.20 ^ input external delay
    16.56 1241.46 ^ input468/Y (BUFx6f_ASAP7_75t_SL)
    29.56 1421.27 ^ u_fill_unit._2587_/Y (BUFx12f_ASAP7_75t_SL)
    32.35 1453.62 ^ rebuffer6195/Y (BUFx6f_ASAP7_75t_SL)
    16.38 1535.72 ^ u_slice3._3183_/Y (NAND2x1_ASAP7_75t_SL)
    0.05 1557.68 ^ u_slice3.waiting[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
          -32.81   slack (VIOLATED)

The repair at a margin of 40 ps could not mend it.

Routing
-------

The router's passes converged more slowly than run 20's, on a design with
16% more global-route wire (797,513 against 685,639 um) and 33.64% of the
routing resources used against 28.86%:

======  ============  ============
Pass    Run 24        Run 20
======  ============  ============
1       33,090        20,559
2       10,999        2,887
3       10,088        2,287
4       4,083         105
5       3,447         13
6       3,251         0
7       3,117         --
8       3,012         --
9       2,797         --
10      2,225         --
======  ============  ============

Run 20 is the router on run 18's global routes without the clock rule,
the flow before the fences (runs/r20_clock_rule.rst).

The channels between each slice's macros, where the macros' pins are,
carry much more cell area than in run 22. Cell area over the channel's full
10 um width in 12 um windows up the macro row, at the end of the
global-route stage:

=========  ================  ================
Channel    Run 22            Run 24
=========  ================  ================
Slice 0    22% to 48%        46% to 75%
Slice 1    43% to 70%        50% to 76%
Slice 2    36% to 58%        67% to 77%
Slice 3    36% to 49%        45% to 74%
=========  ================  ================

Only 7.85 um of the 10 um carry rows, so the rows are up to 98% full in run
24. The slice fence is the channel alone, which puts all of a slice's
logic outside its tag arrays there, against the spill into the bands that
run 22's placement allowed. This is the likely cause of the slow routing;
it was not tested.

The violations after the sixth pass lay mostly on M2 to M4
(end-of-line keep-out 297, 352 and 539, shorts 243, 275 and 195). Run
24 was stopped after the router's tenth pass, with 2,225 violations left,
so it has no routed database, no ECO and no sign-off report; its stamps let a later ``make
signoff`` resume at the route stage. Where the violations gather was not
looked at, since the router writes its report only at its end.

Not checked: run 24's routed timing, skew, slew and every sign-off check;
why its tree's latency target (651.4 ps) lies about 100 ps above run 23's
(554.0 ps).
