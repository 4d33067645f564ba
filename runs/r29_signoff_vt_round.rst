Run 29: the ECO's Vt round signed off
=====================================

Run 29 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
ECO_ROUNDS=1`` of commit ``fd0bfef`` in run 27's clone, on run 27's build,
with the clone's ``flow/branches.tcl`` at ``18cad3f``'s text as in run 28
(two comment lines differ), so that ``make`` went on from the ECO stage. It
changes three things found in run 28 (runs/r28_signoff_vt_eco.rst): the Vt
steps' limits in the timer's unit (ps), a hold margin of 5 ps, and a routed
round with no more than 8 halfway buffers to a channel that is not kept if
its route adds shorts.

ECO
---

==========================================  =======================  =======================
Figure (flow, extracted)                    Routed (run 27)          After the Vt round
==========================================  =======================  =======================
Setup, SS                                   -10.3 ps, 23 ends        +4.2 ps, 0 ends
Hold, SS / FF                               -2.4 / -6.2 ps           +4.5 / +0.3 ps
Pins over the slew limit, SS / FF           314 / 12                 16 / 12
SLVT share of cells (ECO's count)           20.1%                    20.2%
==========================================  =======================  =======================

The clock step made the same 135 swaps as in run 28. The data step then
made 12 setup swaps, 72 slew swaps (63 and 9 drivers, after which the 4
drivers left over the limit were SLVT already), 5 hold swaps and 7 useful-skew
swaps. The useful-skew step stopped at ``u_slice1.waiting[2]``: the buffer
above it would have taken its SI pin's hold (6.6 ps) under 10 ps; the
session read -1.8 ps of setup there, and the measure after it +4.2 ps with
the constraints read again. Hold at FF stayed at +0.3 ps in the flow,
which the data step did not raise to its 5 ps margin.

The routed round put 36 halfway buffers on the nets over 310 ps: 11 in
slice 2's channel (the cap of 8 counts only buffers moved off a macro, and
3 halfway points lay in the channel itself), 5, 5 and 3 in the channels of
slices 1, 3 and 0, and 12 beside the macro row. It routed 72 nets with
81 keeping their global routes, moved no clock net, and its router went
from 2,125 violations to 20 in its passes; 6 of those were shorts, five at
slice 2's north mouth (x 116 to 129 um, y 112 to 116 um) and one in its
channel, so the round was not kept and ``eco.odb`` is the Vt round's
database with the route stage's wires.

Sign-off
--------

``make signoff``'s own ``signoff run`` gave SIGNOFF FAIL, 24 checks passed,
with fd0bfef's pending list: the slack and clocks checks failed only on
their pending rows for setup, hold and the port skew, under which nothing
failed any more, and ``rebuilt`` on the views of run 27. With the pending
list, views and record of ``e38048f``, ``signoff run -j 8`` on the same
build gave the verdict in the README.

================================  =============================================================
Item                              Run 29
================================  =============================================================
Setup, func, SS / TT / FF         +4.6 / +74.8 / +111.0 ps
Hold, func and shift, SS/TT/FF    +4.5 / +4.8 / +0.3 ps
Setup, shift, SS                  +6.560 ns
Clock skew (sign-off)             46.9 ps
Port registers from the mean      28.7 ps (limit 47.15 ps)
Clock pin slew, TT                41.2 ps
Slew                              16 pins over 320 ps at SS, 12 at TT, 12 at FF, all on four
                                  read data nets from slice 0's channel into the return
                                  crossbar (worst 391.3 ps at SS)
LVS                               clean
Router violations                 20 (the route stage's)
IR drop                           1.85%
Cell area                         9,398.2 um2
================================  =============================================================

The project's checks on the hand-off parasitics: skew 46.9 ps at SS and
45.4 ps at FF (target 40 ps, missed), from slice 2's ``waiting`` registers
at 617.4 ps to slice 3's north tag registers at 664.3 ps at SS; port
registers within 21.1 and 28.7 ps of the mean (target 30 ps, met);
four-state 0 unknown outputs; SLVT 25.1% synthesised and 23.0% placed; scan
8 of 8 chains with 13,416 flops in order; floorplan met.

Trial after run 29
------------------

A routed round on run 29's database (its Vt round's ``eco_vt.odb`` and
SPEF, in a scratch folder, 6 threads) with only the nets over Liberty's
320 ps, and with points beside the macro row kept 5 um clear of the
channels' mouths, buffered the 4 read data nets (two buffers in slice 2's
channel, one at its north mouth, where the halfway point lay off the
macros and the clearance did not apply, and one 6 um west of it), routed 8 nets with 17 keeping their global routes, and went from
395 violations after the router's first pass to 16 after its last, with no
clock net rerouted. Two of the 16 were shorts between nets of slice 2's
north tag array at its north mouth (x 126 to 129 um, y 113 to 115 um),
nets that the round rerouted because the route stage's violations named
them; run 29's round left the same short between
``u_slice2.u_tags_north._1425_`` and ``_1426_``. Such a round is not kept.
A second trial on the same database left those nets' wires as they were
and routed only the 8 nets of the 4 buffers: the router went from 256
violations to 20, the route stage's own (15 M3 spacing, 4 and 1
end-of-line), with no short and no clock net rerouted. Its measure, with
the flow's extraction: setup +4.3 ps at SS, hold +4.5 ps at SS and +0.3 ps
at FF, and no pin over the slew limit at either corner. The flow now takes
the nets over Liberty's limit, keeps points beside the macro row clear of
the channels' mouths, and leaves the nets of the router's violations as
they are (since the commit that records these trials); neither trial was
signed off, and no ``make signoff`` has run with the change.

A place-stage trial on the global placement of run 27's build put each
slice's 256 fill data branch buffers in a grid over its channel's width at
half density, from the second row above the macros up, instead of at one
point. After legalisation they spanned, for slices 0 to 3, 11.5, 13.3, 15.0
and 10.9 um in x and 6.5, 12.2, 13.5 and 5.4 um in y, against 7.3, 10.2,
13.3 and 7.1 um and 8.6, 15.4, 14.6 and 8.9 um in run 27's placed database.
It was not routed, so whether it clears the route stage's violations at the
north mouths is not known, and the change was not committed.

Not done: a second routed round; the flow's TT corner (sign-off only); the
halfway buffers' placement away from slice 2's north mouth, where the fill
data branch buffers, the tag arrays and the read data nets meet.
