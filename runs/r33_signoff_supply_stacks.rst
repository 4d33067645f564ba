Runs 33 and 34: supply via stacks taken out at the route stage's violations
===========================================================================

Of run 27's 20 route-stage violations, which run 31's ECO left as they
were, 15 are M3 spacing between a signal wire and the pad of a supply via
stack that brings an M5 strap down to an M2 rail, 16 name VDD or VSS, and
18 lie at the north mouths of slices 1 and 2's channels. The fill data
branch grid of run 32 (runs/r32_fill_branch_grid.rst) did not converge, so
the stacks themselves were taken on: ``flow/eco_supply.tcl`` removes the
M2 to M5 vias and pads of every stack whose M2 to M3 via lies within
0.1 um of a supply marker, and the rail then joins the straps 5.4 um to
either side. The ECO runs it first, on ``final.odb``.

Trials on run 31's database
---------------------------

Router violations on scratch copies of run 31's ``eco.odb``:

- as routed (``signoff run --only routing``): 20;
- 15 stacks removed, then ``signoff run --only routing``: 4, the
  end-of-line rules of one tag register pin at slice 2's north mouth;
- the passing wire's net (``_1426_``) routed again alone: 2 shorts, with
  ``net2214`` and ``_1395_``;
- ``_1426_``, ``net2214`` and ``_1395_`` routed again: 0;
- the tag register moved 8.5 um to the nearest free place: 60 after the
  router's last pass;
- the tag register flipped: 263 after the first pass (stopped);
- every signal net within 0.3 um of a marker, on its layer or the next one
  (72 nets), routed again: 2,017 after the first pass, 10 after the
  twentieth.

Only the trial that routed the marker's own net and then the two nets of
its shorts left no violation; routing every net near a marker took 72
nets and left more than it mended.

Run 33
------

Run 33 is ``make signoff`` of ``a31ff65`` in run 27's clone, on run 27's
build, so ``make`` went on from the ECO stage. ``eco_supply.tcl`` removed
15 stacks, and the routed round's router went from 240 violations after
its first pass to 4 (the end-of-line rules at slice 2's north mouth). The
verdict was SIGNOFF FAIL on ``grid``, ``ir`` and ``lvs``: two VSS rails in
slice 3's channel, at y = 106.92 and 107.46 um, had had their only stacks
at x = 169.86 um, which the stage removed, and LVS found VSS open there.

Run 34
------

``ef10a8a`` keeps a stack wherever its M2 rail has no other. Run 34 is
``make signoff`` of that commit on the same build: ``eco_supply.tcl``
removed 13 stacks and kept the 2 of slice 3's channel, and the ECO's
routed round ended. The machine was then shut down, before the sign-off's
verdict was read, and the build folder was lost with it, so run 34 has
no verdict and no figure beyond these.

What was not checked
--------------------

- Run 34's routed database was never signed off, so whether the kept
  stacks cleared LVS, grid and IR drop was not seen.
- The trials ran on run 31's database only. The three-net session was
  not run inside the ECO stage and its timing was not measured.
