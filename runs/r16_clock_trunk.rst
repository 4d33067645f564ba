Runs 16 and 17: the clock trunk along the south band
====================================================

The plan brings the clock in at the south centre, along the south band and up
each channel and column (Specification, Clock tree). Up to run 12 the tree
builder built its own top tree from the ``clk`` pin: a chain of buffers from
the pin to the middle of the die and an H-tree from there, so the trunk of the
plan was not built. Commit ``6a6a31a`` builds it ahead of the tree builder
(Physical design, Clock tree).

Run 16
------

Run 16 is ``make signoff FLOW_CORES=12`` on a clean clone of commit
``b0f22f8``, the commit of run 12's flow. It was stopped in its tree stage,
after 20 minutes, to make room for the trunk. Up to the gate balance it gave
run 12's figures to the picosecond (balance target 486.9 ps, branches -236.2
to +29.9 ps before the first pass), on 12 threads where run 12 had 8: the
stages up to the tree repeat at either thread count.

Run 17
------

Run 17 is a set of tree-stage trials on run 12's scan database, in a scratch
folder on 3 threads, the last of them beside run 18 (``make signoff`` of
``6a6a31a``).

1. The trunk and its branch nets, with the tree builder started on the six
   branch nets by name (``-clk_nets``). The tree builder then builds no tree
   below the clock gates: ``u_slice0.u_out_data_gate`` drove its 256
   registers unbuffered, with 3.4 ns of slew and 1.45 ns of delay, and the
   gate balance put 5,065 delay buffers in and still left branches from
   -472 to +1,018 ps. It also moved each branch buffer from the south band
   to the middle of its sinks (slice 0's from y = 13 to y = 69 um). It was
   stopped.
2. The tree builder alone, started from ``clk`` as before, with the trunk's
   buffers fixed. It walks through the trunk's buffers and builds a tree on
   each trunk net and below each clock gate, and the branch buffers stay in
   the south band.
3. The committed version (trunk fixed while the tree builder runs), through
   the whole tree stage, then the global-route stage, which was stopped after
   its first global routing since run 18 runs both stages at the commit.
   This trial kept the trunk's buffers fixed to the end of the stage; the
   commit releases them right after the tree builder.

The sinks of ``clk`` by column: 25 in the west column, 116 in slice 0's,
111 in slice 1's, 125 in slice 2's, 9 in slice 3's, none in the east column
(382 clock gates and 4 registers). Slice 3's column holds so few because
most of slice 3's registers and clock gates stand west of it (run 19).

==========================================================  ==============  ==============
Figure (flow estimate)                                      Run 12          Run 17
==========================================================  ==============  ==============
Gate balance target (slow corner)                           486.9 ps        570.5 ps
Gate branches before the first pass                         -236.2/+29.9    -167.8/+17.3
Delay buffers added by the gate and leaf balance            1,136           1,337
Mean register latency after the tree, SS / FF               482.5/279.6 ps  564.7/327.6 ps
Skew after the tree, SS / FF                                46.4/31.6 ps    46.1/41.2 ps
Port registers about the mean after the tree, SS            -15.3/+23.0 ps  -13.1/+12.9 ps
Port registers about the mean after the tree, FF            -12.7/+11.3 ps  -19.3/+14.8 ps
Setup / hold at the end of the tree stage                   -20.3/-2.8 ps   -32.7/-3.8 ps
Skew on the first global routes, SS / FF                    90.8/75.0 ps    68.5/56.0 ps
Setup / hold on the first global routes, before repair      -89.3/-62.5 ps  -156.5/-29.7 ps
==========================================================  ==============  ==============

The trunk adds about 80 ps of latency at the slow corner (the way from the
pin along the band and up a column is longer than the H-tree's from the
middle of the die). Skew after the tree is the same at the slow corner, and
9.6 ps higher at the fast corner, which the balance does not measure. Port
registers lie closer to the mean at the slow corner. On the first global
routes, the skew is 22 ps lower at the slow corner and 19 ps at the fast
one, and setup is 67 ps worse before the global-route stage's repair. Run
18 gives the figures of the rest of the flow.
