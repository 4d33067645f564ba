Runs 3 and 4: scan chains and a trial clock tree
================================================

Run 3 took the placed database of run 2 (RTL commit bdca97c) through scan
stitching and a first clock tree, with the stages that are still being
brought up for routing. The scan stage stitched every flip-flop by placement::

   scan: 13416 flops in 8 chains of 1677 1677 1677 1677 1677 1677 1677 1677

The project's scan-shift check passed all eight chains on that database
(``scan_chains_passing`` 8).

The tree was built with the SRAMs' clock pins taken off before clock tree
synthesis and put back on the register tree afterwards, clock wires estimated
on M5, and then timing repaired with the slow and the fast corner loaded. The
stage's own clock report gave::

   clock core_clk slow: 13416 registers, mean latency 420.8 ps, 339.8 to 529.4 ps, skew 189.5 ps
   clock core_clk slow: 2214 port registers, -47.8 to +28.7 ps from the mean
   clock core_clk fast: 13416 registers, mean latency 247.5 ps, 196.6 to 299.4 ps, skew 102.8 ps
   clock core_clk fast: 2214 port registers, -29.7 to +15.5 ps from the mean
   worst slack max -15.33
   worst slack min -2.23
   Design area 20298 um^2 73% utilization.

The skew misses the 40 ps target by a factor of almost five, and the port
registers spread 48 ps below the mean at SS against 30 ps. The tree builder
balances the 383 gated branches only coarsely. In slice 3 the tag entries of
the south band were clocked at up to 564 ps and its miss registers at 529 ps,
while tag entries of the north band, behind their own clock gates, were
clocked at 184 ps. The skew cost 6,403 hold buffers
on scan links alone, which took the standard-cell area from 7,800 to about
9,060 um2 (55% of the macro-free core). The remaining setup misses are the
clock gates' SE pins, reached from ``scan_enable`` in the flow's SDC, which
leaves that pin free; the sign-off SDCs hold it by case analysis.

=======================================  ==============  ==============
Figure                                   Run 2 (placed)  Run 3 (tree)
=======================================  ==============  ==============
skew, SS                                 ideal           189.5 ps
port registers about the mean, SS        ideal           -47.8 to +28.7 ps
WNS setup, flow SDC, SS                  +4.7 ps         -15.3 ps
worst hold, FF                           not timed       -2.2 ps
standard-cell area                       7,800 um2       9,060 um2
=======================================  ==============  ==============

Run 3's tree database was routed globally with no overflow (38.6% of the
resources, excerpt in route_excerpt.txt). Timing on the global routes
collapsed, with worst setup going from -15 to -799 ps, worst hold from -2 to
-641 ps and the clock skew to 789 ps. Single clock stages took 220 to 350 ps,
which points to wires several hundred um long, most likely detours around the
10 um slice channels that carry the tree, the scan links and the hold buffers.
The routing guides were not inspected, so the cause is not confirmed.

Run 4 repeated scan and the tree on RTL commit c97ea3d, with a bulk step that
puts buffer chains ahead of failing SI pins before the resizer's own hold
repair:

=======================================  ==============  ==============
Figure                                   Run 3           Run 4
=======================================  ==============  ==============
scan-link hold buffers                   6,403           4,456
mean latency, SS                         420.8 ps        432.7 ps
skew, SS and FF                          189.5, 102.8    154.5, 79.8 ps
port registers about the mean, SS        -47.8 to +28.7  -68.9 to +21.3
port registers about the mean, FF        -29.7 to +15.5  -40.3 to +15.0
setup after the tree, SS (WNS, TNS)      -15.3, -29.7    -15.6, -31.2
hold after the tree, FF (WNS, TNS)       -2.2, -73.0     -2.1, -44.6
=======================================  ==============  ==============

Run 4 also misses setup by 8.8 ps at ``u_slice3.u_ram_east.u_macro/ce_in``.
Grouping the clock gates eight at a time within 40 um made the skew worse
(194 ps), and delay balancing at the leaves failed because many leaf nets
drive both flip-flops and tree buffers, so neither is in the flow.

Not done in these runs: detailed routing (stopped in its first pass), GDS,
the hand-off views, the shift mode, IR drop and any sign-off check after
placement. The tree is the open item: the tree builder treats the 383 clock
gates as sinks of a tree of their own and balances it with delay buffers. The
plan calls for a trunk along the south band with branches up each channel,
which is not built yet, and the global-route detours must be understood
before detailed routing.
