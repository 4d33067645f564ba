Run 7: make signoff from a clean checkout
=========================================

Run 7 is the first run of ``make signoff``, on a clean clone of commit
``821da90`` (RTL ``c97ea3d``, frozen) with an empty build folder and
``FLOW_CORES`` = 8. Synthesis to the end of the tree stage took about 40
minutes. The run stopped four times in the global-route stage:

1. The resizer's hold repair on the global routes had not converged after
   750 iterations. The clone was brought to commit ``1b3f54d``, which caps
   that repair at 800 iterations, and ``make signoff`` was started again in
   the same folder. The stamps of synthesis to the tree stage were unchanged,
   so it resumed at global routing.
2. The cap did not stop the repair, which passed 1,700 iterations. Commit
   ``6fba1c3`` replaced the resizer's hold repair in that stage by the bulk
   scan-link step of the tree stage, with an 8 ps margin, and the run resumed
   at global routing again.
3. The bulk step ran for more than 25 minutes in its first pass on
   global-route parasitics, where the same step after the tree takes about a
   minute on placement parasitics. Each ``insert_buffer`` appears to update
   the global-route parasitics of the nets it changes. Commit ``85ff247``
   finds the misses on the global routes and inserts the buffers on
   placement parasitics, and the run resumed at global routing once more.
   That commit also dropped the ``pin_access`` command ahead of the global
   route, and the router then spread the registers' arrivals over 108.7 ps
   at SS and 95.9 ps at FF (worst hold -60.6 ps), against 73.7 and 58.9 ps
   with it. Commit ``af75e41`` puts it back.
4. With the new step the scan-link buffers (6,854) went in within a minute,
   but legalisation then crashed (signal 11 in
   ``grt::GlobalRouter::addDirtyNet``), since their nets were made before
   ``global_route -start_incremental`` and were unknown to the router. Setup
   after repair on that start's routes was -7.6 ps. Commit ``618b6cb`` starts
   the incremental route ahead of the inserts, and the run resumed at global
   routing a fifth time, with pin access.

The fifth start completed the global-route stage in 27 minutes and wrote
``groute.odb``. Detailed routing then started on eight threads. Its pin
access took about 7 minutes and its first pass reached 10% in 3.5 minutes
with no violations yet, at 8.6 GB. It was stopped there with the session, so
run 7 has no routed database, GDS or sign-off run.

Synthesis, floorplan and placement
----------------------------------

The netlist and outline are those of the frozen RTL::

   floorplan: cells 7509.7 um2 (scan), expected 8260.7, macros 11235.8, core 204.066 x 136.080 um, b0 strip 7.29 um

Clock tree
----------

::

   clock core_clk slow: 13416 registers, mean latency 484.1 ps, 465.0 to 513.6 ps, skew 48.6 ps
   clock core_clk slow: 2212 port registers, -15.2 to +22.6 ps from the mean
   clock core_clk fast: 13416 registers, mean latency 280.5 ps, 267.9 to 298.2 ps, skew 30.2 ps
   clock core_clk fast: 2212 port registers, -12.5 to +13.5 ps from the mean
   cts: scan hold pass 0, 5741 buffers

The latest registers sit on one leaf of slice 0's output register,
``clkbuf_leaf_10_u_slice0.out_data_clk``, whose input is reached over a long
wire (214 ps of slew and 71 ps of wire delay at the fast corner, from a
``BUFx12`` with eleven loads). The balance can only delay early branches, so
this leaf sets the maximum at both corners. A repair of long clock wires
ahead of the balance would mend it and is not in the flow yet.

Global routing
--------------

No overflow on any layer (M6, the only horizontal layer over the macros, at
39.1% of its capacity). On the global routes before repair the worst setup
slack was -115.9 ps and the worst hold slack -38.0 ps, and the tree spread
wider than its estimate::

   clock core_clk slow: 13416 registers, mean latency 497.6 ps, 472.7 to 546.4 ps, skew 73.7 ps
   clock core_clk slow: 2212 port registers, -22.2 to +48.8 ps from the mean
   clock core_clk fast: 13416 registers, mean latency 289.1 ps, 271.6 to 330.5 ps, skew 58.9 ps
   clock core_clk fast: 2212 port registers, -15.8 to +36.5 ps from the mean

Setup was repaired on the global routes to +0.17 ps (flow SDC, every start
with pin access alike). The hold repair found 7,789 endpoints with hold misses and then
stopped improving at one scan input, ``u_slice0.out_data[235]$_DFF_P_/SI``
at -34.5 ps, while the total fell by well under a picosecond an iteration.
The capture clock of that input is the late leaf above. Its setup slack is
+747 ps, so the limit is not setup. The cause in the resizer was not found.

In the fifth start the bulk step put 7,243 buffers on scan links, and the
incremental routes that followed had no overflow. The stage's final report,
on the global routes of ``groute.odb``::

   worst slack max -44.46
   tns max -130.96
   worst slack min -32.21
   tns min -2439.76
   clock core_clk slow: 13416 registers, mean latency 492.4 ps, 465.0 to 554.7 ps, skew 89.7 ps
   clock core_clk slow: 2212 port registers, -17.3 to +25.3 ps from the mean
   clock core_clk fast: 13416 registers, mean latency 284.1 ps, 268.7 to 347.7 ps, skew 79.1 ps
   clock core_clk fast: 2212 port registers, -12.9 to +22.6 ps from the mean
   Design area 20845 um^2 75% utilization.

=======================================  ==============  ==============  ==============
Figure                                   After the tree  Global routes   End of stage
=======================================  ==============  ==============  ==============
skew, SS                                 48.6 ps         73.7 ps         89.7 ps
skew, FF                                 30.2 ps         58.9 ps         79.1 ps
port registers about the mean, SS        -15.2, +22.6    -22.2, +48.8    -17.3, +25.3
port registers about the mean, FF        -12.5, +13.5    -15.8, +36.5    -12.9, +22.6
setup WNS, flow SDC, SS                  -17.1 ps        -115.9 ps       -44.5 ps
hold WNS, FF                             -3.7 ps         -38.0 ps        -32.2 ps
standard-cell area                       9,074 um2       --              9,609 um2
utilisation of the macro-free core       54.9%           --              58.1%
=======================================  ==============  ==============  ==============

Setup was +0.17 ps after its repair, and the scan-link buffers and their
legalisation took it back to -44.5 ps. The remaining hold misses are those
that are not on scan links, which this stage no longer repairs.

The setup misses after the tree are the test enables of clock gates, timed
from the free ``scan_enable`` of the flow SDC.

What failed or went unchecked
-----------------------------

Detailed routing, fill, GDS, the hand-off views, the complete sign-off run
and the project's skew and scan-shift checks on a routed database did not
run. The hold figures on the global routes rest on the flow's own
parasitics. The growth of hold misses from the tree's estimate to the global
routes (5,741 scan-link buffers after the tree, then 7,789 endpoints) points
at the routed tree, whose skew grew by 25 ps at SS. The next run should
repair long clock wires before the balance, balance on global-route
parasitics, and insert the scan-link buffers on placement parasitics between
``global_route -start_incremental`` and ``-end_incremental``.
