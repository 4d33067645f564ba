Run 28: the ECO's Vt round and local routing on run 27's routed database
=========================================================================

Run 28 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
ECO_ROUNDS=1`` of commit ``fe8bdb6`` in the clone of run 27, on run 27's
build. The stages through the route were not run again: their inputs equal
those of run 27 (commit ``18cad3f``) except two comment lines of
``flow/branches.tcl``, which ``bb4da3e`` corrected, and for this run the
clone's ``flow/branches.tcl`` was set back to ``18cad3f``'s text so that the
stamps matched and ``make`` went on from the ECO stage. The clock tree,
placement and wires of the route stage are therefore run 27's.

Cause
-----

Run 27's ECO round routed the whole die again (21,971 violations in the
router's first pass, 172 clock nets moved, setup -65.4 ps and hold -26.3 ps)
and was rejected, so run 27 signed off its routed database with setup at
-8.4 ps, hold at -5.9 ps, 314 pins over the slew limit at SS, skew 106.8 ps
and the port registers 49.4 ps from the mean. Trials on that database
(``flow/eco_find.tcl`` in scratch folders) found why: the detailed router
routes every net that has global routes, and the incremental global route
leaves them on every net. With only 104 nets keeping theirs, the first pass
left 192 violations.

Fix
---

- A Vt round before any routing (``flow/eco_vt.tcl``): clock tree balance by
  swaps of the tree's buffers between LVT, RVT and SLVT, then setup, slew,
  hold and useful skew, all by swaps within one layout, so that no wire
  moves and the extracted parasitics hold.
- Routed rounds give global routes only to the nets they route and to the
  nets of the router's violations.
- Slew in a routed round from the extracted parasitics: one buffer halfway
  along each long net over 310 ps, in place of ``repair_design`` on
  estimates (213 buffers on 89 nets in a trial, for 4 nets over the limit).

Results
-------

=========================================  =======================  =======================  =======================
Figure                                     Routed (run 27)          After the Vt round       After routed round 1
=========================================  =======================  =======================  =======================
Setup, SS, flow (extracted)                -10.3 ps, 23 ends        +2.0 ps, 0 ends          +1.9 ps, 0 ends
Hold, SS / FF, flow (extracted)            -2.4 / -6.2 ps           -2.0 / +0.2 ps           +4.5 / +0.2 ps
Pins over the slew limit, SS / FF, flow    314 / 12                 16 / 12                  8 / 0
Swaps: clock tree, setup, slew, skew       --                       135, 15, 72, 8           --
Buffers added, router violations           --, 20                   --, 20                   36 + 1 hold, 27
Clock nets with other wires                --                       0                        0
SLVT share of cells (ECO's count)          20.1%                    20.2%                    20.3%
=========================================  =======================  =======================  =======================

The clock step's twelve passes took the skew over registers and macro
clock pins in the flow's session from 106.8 / 66.2 ps to 46.9 / 45.4 ps
(SS / FF). Swaps stopped where the registers of a branch lay on both sides
of the band: the latest were slice 3's north tag registers (664 ps at SS),
whose own buffers were already SLVT and whose branch buffer also drives
registers near the mean; the earliest, slice 2's waiting registers, are
near the mean at FF. After the clock step the setup of the inputs from
``l2_req_ready`` into the fill unit's queue registers read -16.8 ps with
every cell SLVT; the useful-skew step made the capture clock of those
registers later by 8 swaps and left +1.6 ps in its session.

The routed round's first pass left 2,022 violations, and its twentieth 27,
with no clock net rerouted; the repair session took 23 minutes.

Sign-off (``signoff run`` within ``make signoff``, 8 threads): **SIGNOFF
FAIL**, 23 checks passed; failed routing, lvs, slack, clocks and rebuilt,
open electrical.

================================  =============================================================
Item                              Run 28
================================  =============================================================
Setup, func, SS / TT / FF         +1.9 / +74.5 / +110.7 ps
Hold, func and shift, SS/TT/FF    +4.5 / +4.0 / -1.7 ps (one endpoint at FF, ``scan_in[6]`` to
                                  a slice 1 north tag register's SI)
Setup, shift, SS                  +6.560 ns
Clock skew (sign-off)             45.5 ps
Port registers from the mean      28.9 ps (limit 47.15 ps)
Clock pin slew, TT                41.2 ps
Slew, SS                          8 pins over 320 ps, worst 342.9 ps at
                                  ``u_slice2.lookup_addr[23]``'s D
LVS                               4 shorts, all on nets of the routed round's halfway buffers
                                  or next to them in slice 2's channel and north mouth
Router violations                 27: 14 M3 spacing to the supply, 7 shorts, 6 end-of-line
                                  and cut rules
IR drop                           1.86%
Cell area                         9,403.5 um2
================================  =============================================================

The slack check failed on its pending row for setup (nothing failed under
it) and the clocks check on its row for the port skew; ``rebuilt`` failed
because the committed views are run 27's. The project's checks on the
hand-off parasitics: skew 45.4 ps at SS and 45.5 ps at FF (target 40 ps,
missed), port registers within 20.6 ps and 28.9 ps of the mean (target
30 ps, met), SLVT 25.1% synthesised and 23.0% placed, scan 8 of 8 chains
with 13,416 flops in order, floorplan met.

What it showed
--------------

- The halfway point of slice 0's and slice 1's read data nets lies on
  slice 2's west macro, and the buffers went to slice 2's channel (25 of 36),
  where the router left 7 shorts. The round was kept because it counted
  violations with misses: a round that adds shorts is now rejected, and no
  channel takes more than 8 such buffers.
- Slacks that the timer reports, and the limits of ``find_timing_paths``,
  are in the constraints' unit (ps); the Vt steps compared them with
  seconds, so their hold, setup and useful-skew limits were 0 ps instead of
  3, 25, 15 and 10 ps. Hold at FF read +0.2 ps in the flow and -1.7 ps at
  sign-off.

Not checked: the routed round's own slack before its route (only the
measure after it), and TT in the flow (sign-off only).
