Run 41: B0's late registers on the global routes, and a balance on them
========================================================================

Run 41 reads why B0's skew grew from 43.0 / 44.2 ps (SS / FF) at the end of
run 39's tree stage to 106.4 / 72.0 ps on its first global routes, and
tries a fix: the tree stage's branch balance run once more in the
global-route stage, on global-route parasitics. Both parts ran on run 39's
databases, beside run 40, at 3 threads; neither is a ``make`` target's run.
The trial ran the whole global-route stage of the scripts committed as
``dc1be0b`` on run 39's tree-stage database.

Cause
-----

A script outside the flow read run 39's ``groute.odb`` twice, once with
placement parasitics (clock wires at M5's resistance, as the tree stage
estimates them) and once after a new global route of the same database with
the stage's layer adjustments, and compared the clock arrival at every
clock net's driver and loads and at every register.

=============================================  ==================  ==================
Figure (SS unless named)                       Placement estimate  Global routes
=============================================  ==================  ==================
Register clock pins, mean                      641.5 ps            655.0 ps
Latest register                                673.1 ps            728.3 ps
Latest register, FF                            397.1 ps            443.4 ps
Registers later than 680 ps                    --                  441
=============================================  ==================  ==================

The registers later than 680 ps are those of six entry gates in the north
band and ungated registers of the fill unit and the return crossbar:

=============================================  =========  ======================
Gate (registers later than 680 ps)             Registers  Later than on the
                                                          placement estimate
=============================================  =========  ======================
``u_fill_unit.g_queue[2].g_entry[1]``          33         38.3 ps
``u_slice2.u_tags_north.g_set[10].g_way[0]``   30         24.6 ps
``u_slice2.u_tags_north.g_set[7].g_way[0]``    30         21.0 ps
``u_slice3.u_tags_north.g_set[12].g_way[0]``   18         38.4 ps
``u_slice2.u_tags_north.g_set[12].g_way[0]``   17         68.5 ps
``u_slice2.u_tags_north.g_set[6].g_way[0]``    16         79.6 ps
``u_fill_unit.fill_data`` (ungated leaves)     76         about 32 ps
``u_return_crossbar.g_port[0].data_q``         221        about 13 ps
=============================================  =========  ======================

Of the clock nets, only two grew by much: the nets from the first buffer
below the gates of slice 2's north sets 6 and 12 to their four leaf
buffers, by up to 42.1 and 35.3 ps at the loads and 16 to 22 ps at the
driver. The first of them spans 21 um (x 119.1 to 140.2 um) with leaf
buffers at both ends, and its global route climbs through M4 and M5 in
short steps round the north band's congestion. Every other clock net grew
by 5 ps or less. The other four gates' delay therefore grew above their
clock pins, presumably on the nets of the delay chains ahead of them (the
tree stage's balance of A0 and of B0 put such chains ahead of clock
gates), which are signal nets in the database and were not in this
comparison.

A second finding: the worst setup path of run 39's stage end (-113.6 ps)
is the input ``l2_fill_valid``, whose input delay counts from the clock
arrival of a reference register (``u_fill_unit.g_queue[0].g_entry[0]
.entry_q[10]``) at 708.9 ps, 52 ps after the mean. The flow's constraints
choose the reference register nearest the mean when they are read, at the
start of the stage, before any parasitics; sign-off chooses it on the
final parasitics. A0's stage does the same (run 37: a reference at 669.2
ps against a mean of 632.0 ps on the first global routes).

Fix tried
---------

``flow/global_route_b0.tcl`` runs the tree stage's balance
(``flow/clock_balance_b0.tcl``, A0's balance with B0's rules) after the
first global route and before the first repair: gate passes and leaf
passes, one pass at a time inside an incremental global route, with
arrivals measured on global-route parasitics and buffers inserted on
placement parasitics. The first attempt inserted the buffers without a
legalisation earlier in the session and crashed in the legaliser (SIGFPE
in ``pointOffMacro``); the stage now legalises first.

==========================================  ======================  ======================
Figure                                      Run 39                  Run 41
==========================================  ======================  ======================
Skew, SS / FF, first global routes          106.4 / 72.0 ps         106.4 / 72.0 ps
Balance target (98th percentile of the      --                      677.6 ps
gates' latest registers)
Gate passes: buffers, branches from the     --                      362, 32, 0;
target                                                              -40.9 to +62.1,
                                                                    -19.6 to +62.9,
                                                                    -11.8 to +62.9 ps
Leaf passes: buffers                        --                      16, 0
Skew, SS / FF, after the balance            --                      79.2 / 62.6 ps
Mean, SS / FF, after the balance            656.4 / 382.9 ps        675.6 / 393.5 ps
Latest register, SS                         739.7 ps                740.5 ps
Port registers from the mean, SS            -20.7 to +83.3 ps       -13.1 to +64.9 ps
Setup / hold after the balance              -259.2 / -53.7 ps       -245.2 / -37.0 ps
Setup (TNS) / hold, end of the stage        -113.6 (-5,686.8) /     -24.9 (-486.2) /
                                            +0.5 ps                 +6.3 ps
Skew, SS / FF, end of the stage             109.7 / 73.4 ps         82.2 / 63.8 ps
Port registers from the mean, SS, end       -20.5 to +86.2 ps       -13.6 to +67.4 ps
Macros from the mean, SS, end               -9.3 to +16.5 ps        -11.9 to +24.3 ps
==========================================  ======================  ======================

The balance raised the early branches to the target, but the latest
branch stayed about 62 ps after it. The balance does not move a clock pin
that sits behind a delay chain (the chain would be left without a load):
in the first pass that held the refill data gate, behind a chain of A0's
tree stage, and slice 2's north set 10 way 0, behind a chain that B0's
tree stage had added; in the later passes it also held gates and macros
behind the chains that the first pass had added, and the passes reported
the same nine moves, which then stayed. Which branch was the latest was
not read. The next step is to move such a branch with its chain, by
connecting the chain's first buffer to an earlier net, and to shorten the
chain nets that legalisation stretched in the lower north band.

What was not checked
--------------------

- The trial's stage end was read in its log's summary lines only (the
  table's last rows); its worst paths and its congestion after repair
  were not read.
- The delay chain nets ahead of the late gates were not measured; their
  part in the lateness is inferred from the clock nets that did not grow.
- The reference register's choice was not changed in either revision.
- B0 has still not been routed.
