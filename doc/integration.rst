cluster_icache integration notes
================================

``cluster_icache`` is delivered as one flat hard block in ASAP7, in two
revisions. A0 is the first. B0 is A0's final netlist in an outline whose north
edge is lower, with the north pins moved down with it. Both revisions have the
same ports, the same logic and the same pin order on every edge, and each
comes with its own set of hand-off views. The block has one clock input,
``clk``, which carries ``core_clk`` (943 ps) in functional mode and
``scan_clk`` (10 ns) in scan shift. Every output comes straight from a
register, so no path runs combinationally from an input to an output.

The ports and their behaviour are given in the interface specification. This
document gives what chip integration needs beyond it.

Clock
-----

``clk`` enters on the south edge at its centre, on M5. The block's clock tree
runs from there along the south band and up every column, and ends at the
clock pins of every register and of the eight data macros.

Port budgets are not measured from the ``clk`` pin. When the SDC is read on the
routed block, ``at_mean_arrival`` takes the mean clock arrival over all
registers at every corner (macros left out) and picks the register whose
arrival lies nearest that mean. Every ``set_input_delay`` and
``set_output_delay`` names that register's clock pin as its reference. The
budgets in the tables below therefore count from the edge at the registers,
which is later than the edge at ``clk`` by the block's insertion delay.

The mean arrival at the registers, measured by ``make skew`` on run 40's
A0 with its hand-off parasitics, is 634.8 ps at the slow corner and
371.6 ps at the fast corner, and sign-off's port register check put it at
466.8 ps at TT (the same in run 37; run 29: 634.7, 371.6 and 466.8 ps; run 27, before the
ECO's Vt balance of the tree: 631.9, 370.8 and 465.3 ps). B0 keeps A0's
clock tree, balanced again on its own placement with added delay chains,
and is routed again, and its figures will come from ``make skew`` with
``SKEW_DB`` and ``SKEW_SPEF`` set to B0's files. B0 has not been built from
a final A0 database to its end yet: run 30 routed it from run 27's A0 as a
trial, run 39 took it from run 37's A0 through global routing, and run 41
tried a balance of its tree on those global routes.

The chip's clock tree must treat ``clk`` as a sink with this insertion delay,
so that the block's registers and the chip's registers see the same edge.
A chip tree that balances the ``clk`` pin itself with the chip's registers
clocks the block's registers later by the insertion delay. Every input then
arrives that much earlier against them, which takes hold margin, and every
output arrives that much later at the chip's registers, which takes setup
margin. The Liberty models count their arcs from the ``clk`` pin and contain
the insertion delay, so chip timing with the models is right either way. Only
the budgets of the SDCs assume a balanced tree.

Port budgets
------------

A budget is the share of the cycle that lies outside the block, counted from
the edge at the reference register. An input must be stable no later than its
maximum after that edge and may change no earlier than its minimum after it.
An output is stable at the pin its maximum ahead of the next edge, and does
not change before its minimum after the edge. Setup uncertainty is 28 ps and
hold uncertainty 8 ps in both modes, and the SDCs add 5% OCV on cells and
nets (10% on the data macros).

Functional mode (``func``, ``core_clk`` at 943 ps, ``scan_enable`` held at 0):

=====================================  ====  ====  ========  ========  ================
Ports                                  Edge  Dir   Max (ps)  Min (ps)  Left inside (ps)
=====================================  ====  ====  ========  ========  ================
``fetchN_valid``, ``fetchN_addr``,     W     in    380       0         535
``fetchN_warp``
``fetchN_ready``                       W     out   380       0         535
``respN_valid``, ``respN_hit``,        E     out   425       0         490
``respN_warp``, ``respN_data``
``l2_req_ready``, ``l2_fill_*``        N     in    515       0         400
``l2_req_valid``, ``l2_req_line``      N     out   515       0         400
``rst_n``, ``scan_in``                 S     in    380       0         535
``scan_out``                           S     out   380       0         535
=====================================  ====  ====  ========  ========  ================

The inside share is the period less the budget and the setup uncertainty.
``l2_req_ready`` drives the pop of the fill unit's request queue directly
instead of a register, and the worst setup path at the end of run 24's
global-route stage started there. In run 22 the ``l2_fill_data`` inputs had
the least hold margin of all inputs and missed hold at FF by up to 14.3 ps,
because their first registers are clocked late in the tree.

In this mode ``scan_enable`` is held at 0 by case analysis, so the SDC's
380 ps for it times nothing, and the timing models have no arc from it. Its
bound is the settle time under Scan.

Shift mode (``shift``, ``scan_clk`` at 10 ns, ``scan_enable`` timed as an
input):

==============================  ====  ========  ========
Ports                           Dir   Max (ps)  Min (ps)
==============================  ====  ========  ========
every input except ``clk``      in    3,000     0
every output                    out   3,000     0
==============================  ====  ========  ========

The block was signed off with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The hand-off SDCs
keep the load and leave the driving cell out, because ``write_timing_model``
would count it into every arc of the models.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is timed as a data
input with the budget above, so it must be asserted and released on clock
edges by a reset of the clock's own domain. Its latencies at the ports are
given in the interface specification (section Reset). If a is the first
cycle in which ``rst_n`` is low and r the first cycle after it in which
``rst_n`` is high again, ``rst_n`` must be low for at least two consecutive
cycles (r >= a + 2), and the fetch ports accept requests from cycle r + 2 on.

A reset clears the block's miss registers but not the requests that the L2
hub has taken. A refill beat carries only its line address, so a beat of a
request from before the reset would fill a new miss of the same line with
stale data. The hub must hold ``rst_n`` low until it has returned or
cancelled every request of this block that it has taken. Beats and
configuration packets that arrive while ``rst_n`` is low have no effect. The
data macros are not reset.

Scan
----

The block has eight scan chains of mux-D scan flip-flops, from
``scan_in[i]`` to ``scan_out[i]``, balanced to within one flip-flop. In runs
21 and 22 each chain held 1,677 flip-flops. The scan flip-flop has only an
inverted output, so a bit leaves ``scan_out[i]`` inverted when its chain has
an odd number of flip-flops. The data macros are not scanned.
``build/flow/scan_chains.txt`` lists every chain in shift order (Physical
design, Chain file). B0 keeps A0's chains and their order, which its tree
stage checks.

Shift runs at 100 MHz on ``clk`` with ``scan_enable`` high. ``scan_enable``
is also the test enable of every clock gate, so every gated clock runs during
shift. In functional mode ``scan_enable`` must be held at 0 as a static
signal. It must be changed only while ``clk`` is stopped, and the next rising
edge at ``clk`` may come no sooner than 900 ps after the change at the port
(SS). Sign-off times ``scan_enable`` in shift mode with the 3 ns shift
budget, to the 13,416 scan enables and 382 clock gate test enables. Its worst
setup slack there is 6.102 ns at SS (run 46), so it needs 897.6 ps (7 ns
less that slack) from the port to the registers' mean clock arrival, which
follows the edge at ``clk`` by the insertion delay. Its hold check, at a minimum of 0
from that mean arrival, passes at every corner (run 46, hand-off
parasitics: +48.6 ps at SS, +23.1 ps at FF), so it may change once the last
edge has reached the registers.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, in pairs of VDD
and VSS 0.8 um apart on a 10.8 um pitch (Physical design, Power grid).
Sign-off feeds each net at points on every second M7 strap, counted from the
west, at y = 10, 30, 50 um and so on wherever the strap reaches, on the
strap's centre line.
``scripts/power_sources.tcl`` prints these points from a routed database as
the ``[power]`` section of a sign-off configuration, and
``make check-power-sources`` compares each configuration with what the script
prints from its revision's ``eco.odb``. The chip's grid must connect to the
block at these points, from M8, since the drop below was computed with
sources there and nowhere else. B0's straps end at y = 130.959 um and cover
the same points as A0's.

The static drop of the block's own grid, from the feed points at the power of
the TT workload with 4 mW for each data macro, is held to 3% of the supply
on each rail. In run 40 it was 1.77% on VDD and 1.86% on VSS for A0
(the same in run 37; 1.77% and 1.85% in runs 27 and 29). B0's
drop has not been computed yet. The feed points
are ideal sources in this figure. The drop of the chip's grid from its supply
to the feed points comes on top of it and is the chip's to budget.

Layout
------

The abstract LEF is written with every occupied layer obstructed over the
whole block. The block routes signals on M2 to M7 and has its supply pins on
M7, so the chip can route over the block on M8 and above only.

The kit's ``fakeram_256x128`` has no layout on this machine. The block's GDS
therefore holds the eight macro instances as empty cells of that name, and
the block's DRC and LVS were run without their layout. The integrator must
merge the memory's GDS into the block's, or into the chip's, before chip
DRC and LVS. The macros are placed as follows, each 16.72 x 84.0 um:

===================================  ===========
Instances                            Orientation
===================================  ===========
``u_sliceN.u_ram_west.u_macro``      ``MY``
``u_sliceN.u_ram_east.u_macro``      ``R0``
===================================  ===========

Their locations are in the block's DEF. The Liberty view of the macro is
typical only and is used at every corner, so every timing and power figure
that depends on the macros is an estimate.

A0 and B0
---------

B0 gives up a full-width strip off the north edge of A0's core, of one
eleventh of A0's free area rounded to whole rows, which is 27 rows or 7.29 um
(Physical design, B0 strip). The west, east and south edges, the macros and
every west, east and south pin stay where they are in A0. Every north pin
moves down by the strip and keeps its x, its layer and its order. The
netlist is A0's, changed only by sizing and buffering, and sign-off holds
B0's ports, logic and pin order to A0's final database.

==============================  ========================  ========================
Quantity                        A0                        B0
==============================  ========================  ========================
Core                            204.066 x 136.080 um      204.066 x 128.790 um
Die                             208.386 x 140.400 um      208.386 x 133.110 um
Die area                        29,257.4 um2              27,738.3 um2
Free area (core less macros)    16,533.5 um2              15,045.8 um2
North pins, y of centre         at the top of the die     7.29 um lower
Utilisation after routing       56.8% (runs 27, 29)       not built yet
==============================  ========================  ========================

Utilisation is the standard-cell area over the free area (Physical design,
Outline). With the same cells it rises in B0 by the ratio of the free areas,
16,533.5 / 15,045.8 = 1.099, so A0's target of 50% becomes about 55% in B0.
The A0 figure is sign-off's cell area of run 27 (``cell_area_um2``, 9,398.2
um2, which leaves out taps and fillers) over the free area. It lies above
the plan's 50%, so B0 would start near 62% with the same cells.

Hand-off views
--------------

``make handoff`` writes A0's views into ``build/flow/handoff`` and
``make handoff-b0`` writes B0's into ``build/b0/handoff``, from each
revision's final database (``eco.odb``). Each Liberty model is written in an
openroad session that has only its own corner loaded, since with both corners
loaded the fast model takes the slow corner's clock-to-output.

===============================  ==========================================================
File                             Content
===============================  ==========================================================
``cluster_icache.lef``           abstract LEF
``cluster_icache_slow.lib``      timing model, slow corner (SS), library ``cluster_icache_slow``
``cluster_icache_fast.lib``      timing model, fast corner (FF), library ``cluster_icache_fast``
``cluster_icache.sdc``           ``func`` mode constraints, without ``set_driving_cell``
``cluster_icache_shift.sdc``     ``shift`` mode constraints, without ``set_driving_cell``
``cluster_icache_pins.csv``      pin table
``cluster_icache.spef``          parasitics extracted with the platform's OpenRCX rules
``cluster_icache.v``             netlist
``cluster_icache.def``           placed and routed design
``cluster_icache.gds``           layout, with the macros as empty cells
===============================  ==========================================================

Both revisions name the cell ``cluster_icache``, so a chip reads the views
of one revision only. The models are written with the ``func`` constraints
and describe the functional mode. Shift is covered by the budgets of the
shift SDC.

The pin table has one row for each signal pin with its name, direction,
edge, layer and centre in the block's coordinates (um). The edges follow in
the order west, east, north and south. Pins run from south to north along
the west and east edges and from west to east along the north and south
edges. A row for every M7 supply strap follows under the edge ``supply``,
from west to east.

The SDCs source sign-off's ``sdc.tcl`` for ``at_mean_arrival`` and name the
block's own registers as references. They are read on the block's netlist
with its parasitics, for the block's own timing, and not on the abstract.

``make views-a0`` and ``make views-b0`` copy the text views (LEF, Liberty,
both SDCs and the pin table) of each revision into ``views/a0`` and
``views/b0``, which are committed. Neither copies anything unless every view
of its revision exists and is newer than the revision's ``eco.odb``, and B0's
views only if B0 was built from the A0 database in ``build/flow``. Sign-off's ``rebuilt`` check holds each committed view to the one
just built, Liberty figures within 1%.

Open items
----------

- A0 is at SIGNOFF PASS (run 40), with the project's skew target (40 ps
  over registers and macro clock pins) missed at 47.2 ps at the slow
  corner and listed. B0 has not passed sign-off: it was routed once as a
  trial (run 30) and stopped far from clean, and run 39 built it from run
  37's A0 through global routing, with 109.7 / 73.4 ps of skew and -113.6
  ps of setup at that stage's end; every figure of B0 that comes from a
  run is still open.
- There is no typical-corner Liberty model, although sign-off times the
  block at SS, TT and FF.
- The memory's layout is missing from every GDS (Layout, above).
- The scan chain file is not among the committed views.
- The SDCs need sign-off's ``sdc.tcl`` to be read.
