Run 20: the clock tree without the double-spacing rule
======================================================

The tree builder puts a non-default rule of double width and spacing on the
upper nets of each tree it builds: 781 of run 12's 3,848 clock nets and 793
of run 18's 4,079 carry one. Run 12's routing markers named a clock net 949
times in 7,133 (runs 14 and 15), and run 18's router left more violations
after its first pass than run 12's (32,014 against 28,905) on a tree with
more buffers.

Run 20 is run 18's scan database (commit ``6a6a31a``) through the tree stage
and the global-route stage with one change, ``-apply_ndr none`` on the tree
builder, and then the router's first pass alone (``detailed_route
-droute_end_iter 0``), in a scratch folder: the tree and global-route
stages on 3 threads beside run 18, the router on 8 threads once run 18's
router had finished. No clock net of run 20 carries a rule.

=====================================================  ==================  ==================
Figure                                                 Run 18 (rule)       Run 20 (no rule)
=====================================================  ==================  ==================
Gate balance target, skew after the tree, SS           570.5 ps, 46.1 ps   570.5 ps, 46.1 ps
Global route resources used                            29.70%              28.74%
Global route wire length                               682,909 um          679,943 um
Setup / hold at the end of the global-route stage      -25.2 / -1.2 ps     +0.0 / -0.4 ps
Skew at the end of the global-route stage, SS / FF     64.9 / 61.2 ps      82.8 / 56.6 ps
Port registers from the mean there, SS                 -15.1 / +19.6 ps    -32.9 / +22.8 ps
Router violations after the first pass                 32,014              20,559
Time of the first pass                                 45 min, 12 threads  11 min, 8 threads
Memory at the peak of the first pass                   21.9 GB             9.9 GB
=====================================================  ==================  ==================

The router was then run again on run 20's global routes for up to eight
passes (``-droute_end_iter 7``) on 8 threads. It reached no violation after
its sixth pass, in 26 minutes with 10.7 GB at the peak:

=====  ==============  ==========
Pass   Violations      Time
=====  ==============  ==========
1      20,559          10.0 min
2      2,887           8.7 min
3      2,287           5.2 min
4      105             2.0 min
5      13              0.3 min
6      0               under 0.1 min
=====  ==============  ==========

Run 18 left 6,351 after its third pass, with the rule. The routed result
was not saved, nor taken through fill, the ECO or sign-off.

The first pass without the rule left 36% fewer violations, in a quarter of
the time on fewer threads and at less than half the memory. The drop lies
on M3 to M7: spacing on M3 from 2,249 to 996 and on M4 from 2,015 to 312,
shorts on M4 from 1,226 to 507, end-of-line keep-out on M4 from 1,841 to
796. M2, where the cells' pins are reached, hardly changed (end-of-line
keep-out 5,301 to 4,425, shorts 2,187 to 1,866).

Without the rule the clock nets are estimated and routed at the plain width
and spacing. On the global routes the skew rose by 18 ps at the slow corner
and fell by 5 ps at the fast one, and port registers came within 32.9 ps of
the mean at the slow corner, against 30 allowed. The flow builds the tree
without the rule from commit ``2117a90``; its skew and port figures on a
routed database are not yet measured.
