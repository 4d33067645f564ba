Runs 5 and 6: global-route capacity and a balanced clock tree
==============================================================

Run 5 routed run 4's tree database globally to find why run 3's global route
had timing collapse and why run 4's route had not finished its rip-up passes.
With the platform's flat 25% capacity reduction on every layer and three
rip-up passes, the router left 243 overflows, 186 of them on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              477719        174906           36.61%             1 /  0 / 43
   M6              476495        204181           42.85%             2 /  0 / 186
   Total          3057103       1036827           33.92%             4 /  3 / 243

The congestion report placed them over the east macros of slices 1 and 2 and
in slice 2's channel (x 90 to 150 um, y 30 to 60 um), on nets of the macros'
read data. The macros block M1 to M4, so M6 is the only horizontal layer over
the macro row, and the placer had put the output registers of slices 0, 1 and
2 in slice 2's channel, so that their read data crosses the row there. With
M2 at 30%, M3 at 25% and M4 to M7 at 10% the same database overflowed 41 times
after three passes, and the route of run 6's database below had none.

Run 6 is a series of trial tree stages on run 4's scan database (RTL
``c97ea3d``), each with a new step after the tree builder that balances the
branches by delay chains (doc/physical.rst, Clock tree). Measured on run 4, the
tree builder left the registers behind one gate mostly within 10 ps of each
other, but the gates' means spread from 363 to 512 ps, and the gates' clock
pins from 227 to 449 ps. The balance took the gates' latest registers from
-102 to +7 ps about the target to -11 to +20 ps in two passes, with 570 to 800
buffers of 17 ps each.

=======================================  ==============  ==============  ==============
Figure, after the tree's own repair      Run 4           Run 6, e9f237e  Run 6, 821da90
=======================================  ==============  ==============  ==============
skew, SS                                 154.5 ps        64.2 ps         43.7 ps
skew, FF                                 79.8 ps         38.5 ps         29.8 ps
port registers about the mean, SS        -68.9, +21.3    -14.6, +30.0    -16.3, +21.5
port registers about the mean, FF        -40.3, +15.0    -8.9, +15.4     -12.5, +9.4
=======================================  ==============  ==============  ==============

The version of ``e9f237e`` re-measured the buffer delay on every pass. Its
third leaf pass took the delay from chain extensions (17 ps) and then put
first buffers of about 29 ps on heavy leaves, so some registers came out 51
ps past the target. The delay is now measured once, on the first chains. The
macros, balanced with the gates 40 ps ahead of the target, were first hung on
nets chosen by their driver's arrival; nets up to 160 um away then put the
macro clocks 60 to 200 ps late, so each macro now goes on the nearest ungated
net and is balanced from there. One macro (``u_slice0.u_ram_west``) stays
26 ps after the registers' mean, since no earlier net lies within 40 um.

Run 6's ``e9f237e`` database was routed globally with no overflow (0 on every
layer, M6 at 39% of its capacity). On the global routes, before repair, the
skew read 72.9 ps at SS and 47.1 ps at FF and the port registers -23.5 to
+37.4 ps, so the routed tree comes out later and wider than its estimate.

The delay chains cost clock power and some hold. The tree stage put 6,044 hold
buffers on scan links (4,456 in run 4), because the chains lengthen the part
of the tree that two neighbouring flops do not share, and the 5% derate
counts on it at both ends.
