Run 27: the slice channels cleared of repair buffers
====================================================

Run 27 is run 26's flow with two more changes at the place stage, both
against the buffers that the resizer put into the slice channels
(runs/r26_signoff_branches.rst):

- Every net from a slice's own logic with 8 or more loads in one of its tag
  arrays gets a ``BUFx4f`` at those loads' centre in the band (368 nets).
- Every slice inverter that drives the return crossbar, which is the
  inverter after each read data register's ``QN``, is an ``INVx6`` instead
  of an ``INVx1`` (1,072 inverters).

It was started as a trial in a clone of ``1a3c5c2`` with these changes, on
a copy of run 26's build folder, whose stages through global placement have
the same inputs (the stamps differ only in the clone's path). The place,
scan, tree and global-route stages ran with ``FLOW_CORES=4``. ``make signoff
FLOW_CORES=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then went on from the
route stage in that clone, and the changes, unaltered, were committed as
``6e44633`` a minute after it started. The ECO's handling of a route stage
that leaves a few violations (``9f994ee``) was committed in the clone
before the run reached the ECO.

Placement and tree
------------------

========================================  ====================  ====================
Figure                                    Run 26                Run 27
========================================  ====================  ====================
Place stage repair                        2,715 buffers on      1,477 buffers on
                                          1,208 nets            664 nets
Wire repair buffers, slice 2's channel,   541, 122 um2          113, 25 um2
placed
Channel cell area, slices 0 to 3, placed  59, 59, 65, 57%       51, 55, 54, 52%
Setup / hold at the end of the tree       -10.4 / -0.2 ps       -1.2 / -0.4 ps
Skew, registers, SS / FF, after the tree  41.1 / 40.0 ps        34.5 / 40.0 ps
Port registers from the mean, SS / FF,    -17.6 to +14.2,       -17.5 to +14.4,
after the tree                            -25.3 to +14.6 ps     -25.2 to +14.7 ps
Macros from the mean, SS, after the tree  +0.7 to +33.3 ps      -0.2 to +33.2 ps
Setup / hold after global routing,        -60.7 / -26.3 ps      -78.3 / -30.7 ps
no repair
Setup / hold at the end of the stage      -9.1 / +7.0 ps        -1.8 / +8.1 ps
Skew, registers, SS / FF, end of stage    56.9 / 44.3 ps        67.1 / 47.8 ps
Macros from the mean, SS, end of stage    -0.6 to +38.0 ps      -6.7 to +27.7 ps
Global route wire length, resources used  786,348 um, 33.30%    759,855 um, 32.31%
Cell area at the end of the stage         9,687 um2             9,543 um2
Channel cell area, end of stage           60, 59, 66, 57%       57, 59, 58, 56%
5 um bins over 90% full, end of stage     26                    22
========================================  ====================  ====================

The channels still fill up between placement and the end of the
global-route stage, by 5 to 6 points, with the tree's buffers (25 to
31 um2 a channel), hold buffers and the scan links' hold buffers. The
slice's own cells take 62% of the channel's rows after global placement.
The skew over registers rose at the end of the global-route stage, from
56.9 to 67.1 ps at SS; the late registers were not traced.

Routing
-------

The router's passes left 29,897, 8,669, 8,418, 2,332, 1,386, 1,111, 962,
905, 875, 553, 445, 245, 106, 66, 49, 44, 43, 45, 20 and 20 violations in
58 minutes on 12 threads, against run 26's 35,972, 15,035, 15,316, 8,639,
7,152, 6,431, 6,269, 6,039 and 5,633 in its first nine passes. The route
stage stopped after its twentieth pass with 20 violations: 15 metal
spacing, 4 end-of-line keep-out and 1 end-of-line spacing, 18 of them in
the north band above slices 1 and 2 and 2 in slice 3's channel.

ECO
---

Round 0 measured the routed database on its extracted parasitics::

   eco round 0 slow: setup -10.3 ps, 23 ends, -115.2 ps in all; hold -2.4 ps, 2 ends, -3.5 ps in all; 314 slew and 0 capacitance misses
   eco round 0 fast: setup +106.3 ps, 0 ends, 0.0 ps in all; hold -6.2 ps, 19 ends, -34.6 ps in all; 12 slew and 0 capacitance misses
   eco round 0: SLVT 11714 of 58320 cells (20.1%)

Of the 314 pins over the slew limit at SS, 68 are the return crossbar's
inputs on read data (up to 411 ps), which the ``INVx6`` drives across the
macro row with no buffer. The global-route stage's estimate held them under
the limit.

Round 1 resized 9 cells for setup (the worst ends, slice 3's ``waiting``
registers behind ``l2_req_ready``, stayed at -9.0 ps), put 250 buffers on
117 nets for slew and mended hold, 322 new, resized or moved cells and 467
nets in all, and routed those nets and 1,954 nets whose wires meet a pin
across a gcell edge from its access points. The router's first pass then
worked the whole die again and left 21,971 violations, and its twenty
passes ended at 10 after 41 minutes (21,971, 2,639, 1,736, 814, 679, 623,
517, 392, 281, 239, 152, 82, 26, 24, 24, 24, 10, 10, 10, 10). 172 of the
3,424 clock nets got other wires. The stage then stopped::

   Error: eco.tcl, 88 couldn't open "/work/clean27/build/flow/reports/eco_1_drc.rpt": no such file or directory

The round's route runs under OpenROAD's ``tee``, so that a DRT-1231 message
can be read back from its log, and ``tee`` runs its command as a list
without substitution: the router wrote its report to a file named
``$drc_report`` in the flow's working folder. Commit ``18cad3f`` passes the
command as a list and makes the number of rounds a make variable
(``ECO_ROUNDS``), and ``make signoff ECO_ROUNDS=1`` of that commit went on
from the ECO stage on run 27's build. Its repair session made the same
changes as the first (322 cells, 467 nets, 1,954 further nets), and its
router passes left the same counts, in 34 minutes on a machine with less
other work. Round 1 then measured::

   eco round 1 slow: setup -65.4 ps, 9 ends, -337.8 ps in all; hold +1.6 ps, 0 ends, 0.0 ps in all; 22 slew and 0 capacitance misses
   eco round 1 fast: setup +108.7 ps, 0 ends, 0.0 ps in all; hold -26.3 ps, 127 ends, -1257.7 ps in all; 17 slew and 0 capacitance misses
   eco: round 1 leaves 175 misses, 10 router violations and -1595.5 ps against 370, 20 and -153.3 ps, round 0 is kept

The repair mended the slew misses and most setup ends, but the router's
first pass worked the whole die again, moved the wires of 172 clock nets
and of signal nets far from the changes, and setup at SS fell to -65.4 ps
and hold at FF to -26.3 ps on 127 ends. The stage kept round 0, so
``eco.odb`` is the routed database as the route stage left it. Why the
router reworks the whole die, whether it is the 1,954 nets whose wires the
stage removes at gcell edges or the violations that the database already
had, was not found.

Sign-off of the routed database
-------------------------------

Since the ECO had no result, the route stage's database was judged as it
stands: ``signoff run signoff/cluster_icache.toml -j 4 -D flow=FOLDER`` on a
folder holding ``final.odb`` as ``eco.odb``, ``final.v`` and the GDS that
the platform's merge streamed from ``final.def`` (the GDS rule of the flow,
run by hand). The verdict was SIGNOFF FAIL: 24 checks passed, routing,
clocks, rebuilt and record failed, and slack and electrical were open.

=================================  ============================  ============================
Figure                             Run 22 (after its ECO)        Run 27 (before the ECO)
=================================  ============================  ============================
Setup, func, SS                    -55.0 ps, 120 endpoints       -8.4 ps, 17 endpoints,
                                                                 -67.0 ps in all
Setup, func, TT / FF               +101.0 / +138.2 ps            +65.3 / +105.3 ps
Hold, SS / TT / FF                 -8.7 / -11.5 / -14.3 ps       -4.8 / -3.7 / -5.9 ps
                                                                 (2 / 2 / 19 endpoints)
Setup, shift, SS                   +6.456 ns                     +6.550 ns
Clock pin slew at TT               125.6 ps, 20 pins over        41.2 ps, 0 pins over
Port registers from the mean, SS   35.1 ps                       49.4 ps, 74 of 2,211 over
                                                                 sign-off's 47.15 ps
Liberty slew, SS / TT / FF         112 / 22 / 38 pins over       314 / 12 / 12 pins over
Router violations                  0                             20
Cell area (sign-off)               8,620.7 um2                   9,398.2 um2
Wire length (sign-off)             582,980 um                    654,080 um
Power, TT workload                 82.7 mW                       82.2 mW
IR drop, VDD / VSS                 2.25 / 2.23%                  1.77 / 1.85%
=================================  ============================  ============================

The worst setup path runs from ``u_slice1.lookup_select[7]`` to the east
macro's ``ce_in``. Every hold miss is a scan input (``scan_in[5]`` and
``scan_in[6]``) to the ``SI`` pin of a tag register; the ``l2_fill_data``
misses of run 22 are gone. Of the 314 slew misses at SS, 68 are the return
crossbar's inputs on read data. LVS, DRC on the judged rules, equivalence,
gate-level simulation (24 of 24), IR drop and the die area goal passed. The
pending row for clock pin slew no longer matched a failing item and is
removed. The 20 router violations are 15 M3 spacing to the supply and 5
end-of-line rules, 18 of them at y = 112 to 114 um over slices 1 and 2, by
the north mouths of their channels. The clock tree's routed wires lie 28.5
of 58.6 mm on M2 and M3 (runs/clock_tree.png), as in run 22.

Not checked: the project's own checks (skew with the hand-off parasitics,
port register spread, four-state, SLVT and scan shift) on run 27, since
``make checks`` was not run; the hand-off views of run 27; where the late
registers at the end of the global-route stage stand; whether the fill data
branch buffers at the channel mouths cause the router's last violations;
``make signoff`` of one commit at one thread count from synthesis.
