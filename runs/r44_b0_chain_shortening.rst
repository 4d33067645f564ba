Run 44: B0's late branches behind delay chains, shortened on the global routes
===============================================================================

Run 44 tries the step that run 41 left as next: a branch of B0's tree that
comes late on the first global routes behind one of A0's delay chains.
It has two parts, both on run 42's tree-stage database (``make b0-cts``
from run 40's final A0 database, whose tree-stage figures equal run 39's:
43.0 / 44.2 ps of skew at SS / FF on placement parasitics), at 4 threads,
beside run 43:

- a trial of the global-route stage up to the end of the balance, with
  one shortening step ahead of the passes, in a scratch folder (not a
  ``make`` target's run), from scripts that were not committed and differ
  from ``ff7a793`` only there;
- ``make b0-groute`` of commit ``ff7a793`` with the step at the start of
  every gate pass, stopped after the balance, when its skew had come out
  worse than the trial's.

Cause
-----

In run 41 the latest branch after the balance was 62 ps after the target.
The balance (``flow/clock_balance_b0.tcl``) does not move a clock pin that
sits behind a delay chain, since the chain would be left without a load,
and it only adds delay to branches that are early. The fill unit's refill
data gate sat behind a chain of A0's tree stage, three buffers long.

Fix tried
---------

The step (``b0_shorten_chains`` in ``flow/global_route_b0.tcl``) measures
the gate level's branches on the global routes with the balance's own
target, the 98th percentile of the gates' latest registers (677.6 ps).
Where a branch is more than 10 ps late and its clock pins hang on a delay
chain, buffers are removed from the chain's head, and the last buffer, the
one that drives the pins, stays. A removed buffer's loads move to its
input net, which the frozen check's logic rule allows (buffers may
differ). In ``ff7a793`` the step removed as many buffers as took out no
more delay than the branch was late by, 3 ps allowed, and where that was
not enough it moved the chain's remaining head to an earlier tree net
within 40 um, chosen by the arrival at the head's input.

================================================  ==================  ==================  ==================
Figure (after the balance, before any repair)     Run 41              Trial: one step     Stage: a step each
                                                                      ahead of the        gate pass
                                                                      passes
================================================  ==================  ==================  ==================
Late chains, buffers removed, heads moved         --                  3, 2, 2             3, 2, 2; 6, 1, 5;
(per step)                                                                                4, 0, 4
Gate passes, branches from the target             -40.9 to +62.1,     -40.9 to +7.0,      -40.9 to +7.0,
                                                  -19.6 to +62.9,     -15.3 to +13.8,     -17.0 to +17.7,
                                                  -11.8 to +62.9 ps   -11.8 to +13.8 ps   -24.9 to +32.2 ps
Skew over registers, SS / FF                      79.2 / 62.6 ps      29.2 / 42.4 ps      46.0 / 46.8 ps
Registers, SS                                     661.3 to 740.5 ps   659.8 to 689.0 ps   659.8 to 705.8 ps
Mean, SS / FF                                     675.6 / 393.5 ps    674.6 / 393.1 ps    674.7 / 393.0 ps
Port registers from the mean, SS                  -13.1 to +64.9 ps   -14.8 to +11.5 ps   -14.9 to +20.9 ps
Port registers from the mean, FF                  -29.2 to +33.4 ps   -28.8 to +13.0 ps   -28.8 to +14.4 ps
Macros from the mean, SS                          --                  -1.4 to +24.8 ps    not read
Setup / hold before the stage's repair            -245.2 / -37.0 ps   -184.4 / -18.0 ps   -184.4 / -19.2 ps
================================================  ==================  ==================  ==================

The first step took the refill data gate's branch from 62.1 ps late to
inside the target by removing two of its chain's three buffers. In the
trial the later gate passes left the gates and macros behind chains that
the first pass had added up to 13.8 ps late; the macros were 6 to 25 ps
after the mean at SS.

With the step at every gate pass the heads moved again in the second and
third passes (nine moves), and after the last gate pass the latest branch
was 32.2 ps after the target. The stage was stopped there, since its skew
was worse than the trial's. Which branch was the latest was not read; the
moved heads are the change between the two columns.

Decision
--------

The next run (run 45) removes buffers only: at the start of each gate pass,
as many as leave the branch nearest the target, with no head moves.

What was not checked
--------------------

- The stopped stage's log was overwritten by run 45's; its figures above
  were read from it while it ran, and its latest branches were not named.
- Neither part reached the stage's repairs, so no stage-end slack came out
  of them.
- The fast corner's spread (the earliest register at 364.3 ps, 28.8 ps
  before the mean) is the same in all three columns and was not read.
