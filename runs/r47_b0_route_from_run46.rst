Run 47: B0 from run 46's A0, stopped in detailed routing
========================================================

Run 47 is ``make b0-gds`` of ``8203302`` in run 46's clone, B0 from run
46's final A0 (``B0_FROM`` = build/flow), at the pinned thread counts (4
through the global-route stage, 12 for the router). It ran beside run 46's
sign-off and was stopped by hand in the route stage's twelfth pass, since
the router was not converging. The stop ended make and the log's tee, but
the router's own process ran on without a log for another 30 minutes, and
was killed then; its later passes were not seen, and a CI dry run shared
the machine with it for that time.

Global-route stage
------------------

Its end equals run 45's, which started from run 40's A0 through run 42's
tree stage: setup -13.57 ps, hold -0.21 ps, no overflow, skew over
registers 30.5 ps at SS and 41.8 ps at FF (28.5 / 41.3 ps after the
balance), and the chain steps removed 4, 3 and 1 buffers, as in run 45.
The outline leaves 15,045.8 um2 of free core for 9,398.8 um2 of cells and
139.9 um2 of taps, 63.4% (A0's routed cells in A0's core: 57.7%).

Route stage
-----------

Violations after each of the router's passes, against A0's route stage of
run 46:

=========  ================  ================
Pass       B0 (run 47)       A0 (run 46)
=========  ================  ================
1          39,577            29,897
2          15,336            8,669
3          15,198            8,418
4          6,622             2,332
5          5,469             1,386
6          4,585             1,111
8          3,994             905
10         3,133             553
11         2,656             445
20         (stopped)         20
=========  ================  ================

After the eleventh pass the 2,656 markers lie on M2 to M4: end-of-line
keep-outs (213 on M2, 274 on M3, 544 on M4), shorts (248 on M2, 193 on M3,
226 on M4), via cut spacing (128 on V3, 102 on V4) and end-of-line and
metal spacing. Each pass took three to four minutes. At that rate the
stage would have ended its twentieth pass with several hundred markers,
against the 20 that A0's ECO sessions clear, so it was stopped. The
congestion map and the layout picture of the routed B0 were not looked
at, and the cause was not traced beyond the utilisation above.
