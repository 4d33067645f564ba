Run 36: make signoff from a clean clone
=======================================

Run 36 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``742886a`` in
a clean clone with an empty build folder, the thread counts pinned by the
flow (4 through the global-route stage, 12 for the router and the ECO,
8 for ``signoff run``). It took 262 minutes of wall time.

==========================================  ===================  ===================
Figure                                      Run 27               Run 36
==========================================  ===================  ===================
Place stage repair                          1,477 buffers on     1,477 buffers on
                                            664 nets             664 nets
Skew, registers, SS / FF, after the tree    34.5 / 40.0 ps       34.5 / 40.0 ps
Setup / hold, end of global-route stage     -1.8 / +8.1 ps       -1.76 / +8.05 ps
Router count after passes 1 to 3            29,897, 8,669,       same
                                            8,418
Route stage, after its twentieth pass       20                   20
==========================================  ===================  ===================

The stages through the route repeated run 27's, which had run them in
separate make calls at the same thread counts. The ECO took 13 supply via
stacks out at the route stage's markers and kept the 2 of slice 3's
channel, whose rails have no other, then ran the Vt round (12 and 3
minutes) and one routed round (25 minutes), which buffered the four read
data nets over the slew limit, as in run 31. The round's router left 6
violations.

Sign-off
--------

``signoff run`` (make signoff's own, 8 threads) gave **SIGNOFF OPEN**: 28
checks passed, ``lvs``, ``grid``, ``ir``, ``electrical``, ``slack`` and
``rebuilt`` among them, and ``routing`` is open on its pending row::

   fail rules/Lef58EolKeepOut/M2: 3 ... inst:u_slice2.u_tags_north.g_set[14].g_way[0].entry_q[25]$_DFF_P_ and u_slice2.u_tags_north._1426_ at 126.254 113.238 um ...
   fail rules/Lef58SpacingEndOfLine/M2: 1 ... at 126.254 113.247 um
   fail rules/Metal_Spacing/M3: 2 ... VSS and u_slice3.valid_clear[32] at 169.912 106.920 um, VSS and u_slice3.valid_clear[32] at 169.912 107.460 um

The figures that ``--record`` wrote to runs/signoff.csv are byte for byte
run 31's (setup +5.1 ps at SS, hold +0.3 ps at FF, cell area 9,398.8 um2,
wire length 654,008 um). The project's checks: skew 47.2 / 45.5 ps
(missed), port registers 21.1 / 28.7 ps from the mean, SLVT 25.1%
synthesised and 23.0% placed, as in run 31. ``make signoff`` ended with
exit status 2, since ``signoff run`` and the skew check fail.

What was not checked
--------------------

- The ECO's violation session (``flow/eco_violations.tcl``, committed after
  this run) did not run here; its effect on the 6 violations is untried
  inside the ECO stage.
- B0 was not built from this run.
