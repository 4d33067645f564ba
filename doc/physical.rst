Physical design
===============

``cluster_icache`` is built as one flat ASAP7 block. Its eight
``fakeram_256x128`` data macros stand in one row across the middle of the core,
with the slice logic in the channels between them, the queues and arbiters in
a west column, the return crossbar in an east column, and the fill unit and
the tags in a north and a south band. This section gives the floorplan as the
flow builds it. The figures come from the trial placement runs listed at the
end.

Outline
-------

Utilisation is the standard-cell area over the core area that the macros leave
free::

   U = A_cells / (A_core - A_macros)

Tap cells count as standard cells. The floorplan stage measures ``A_cells`` on
the synthesized netlist, with every ``DFFHQN`` counted at the area of the
``SDFH`` scan flop that replaces it, and multiplies it by a growth allowance
(``CELL_GROWTH`` = 1.10) for the port buffers, repair buffers, clock tree and
hold buffers that the later stages add. The free area is that figure divided by
the target utilisation of 50%, and the core area is the free area plus the
eight macros (8 x 16.72 x 84.0 = 11,235.8 um2).

The core width is the square root of 1.5 times the core area, rounded up to
whole sites (0.054 um), and the height is the core area over the width, rounded
up to whole rows (0.27 um). The core sits 2.16 um inside the die on every side.
That margin is a whole number of rows and of M4 and M5 tracks, so that the
rows, the macros and the pins all land on tracks.

Macro row
---------

Each slice is a west macro mirrored about the y axis (``MY``), whose pins then
face east, a channel, and an east macro in ``R0`` whose pins face west. The
east macro and the next slice must both start on the placement grid, so the
offsets are rounded up to whole sites:

=================================  ==========================================  =========
Quantity                           Derivation                                  Value
=================================  ==========================================  =========
East macro offset in a slice       ceil((16.72 + 10.0) / 0.054) x 0.054        26.730 um
Channel                            26.730 - 16.72                              10.010 um
Slice pitch                        ceil((26.730 + 16.72) / 0.054) x 0.054      43.470 um
Macro field width                  3 x 43.470 + 26.730 + 16.72                 173.860 um
=================================  ==========================================  =========

The backs of two neighbouring slices are 0.020 um apart, which is less than a
site, so no row and no cell lies between them. The field is centred west to
east, which leaves the west and east columns about equal.

The macro row is centred between the south edge of the core and the B0 north
edge, so that the two bands are of about the same height in B0. Its lower edge is rounded
to a multiple of 2.16 um from the die origin, the common multiple of the row
height and the M4 pitch (0.048 um), so that every M4 pin of a macro lies on an
M4 track.

Rows are cut 1.08 um around each macro, and the macros' power grid has the
same halo. A channel therefore keeps 7.85 um of rows for the lookup, SRAM-side
and output registers and the macros' hold buffers.

B0 strip
--------

B0 gives up a full-width strip off the north edge of the core whose area is one
eleventh of A0's free area, rounded to whole rows::

   strip = round((A_core - A_macros) / 11 / W_core / 0.27) x 0.27

The B0 north edge is the A0 core top minus the strip. Every west and east pin
lies below it, and the macro row is centred below it.

Pins
----

=============  =======================================  ========  =====================================================
Edge           Ports                                    Layers    Order
=============  =======================================  ========  =====================================================
West           ``fetch0`` to ``fetch3``                 M4, M6    by port from the south, valid, ready, addr, warp
East           ``resp0`` to ``resp3``                   M4, M6    from the south: valid, hit, then warp and data by bit,
                                                                  with bit i of the four ports side by side
North          ``l2_req_*``, ``l2_fill_*``              M5, M7    from the west: refill data bits 0 to 127, request
                                                                  line, request valid and ready, refill valid,
                                                                  configuration flag, beat and line, refill data
                                                                  bits 128 to 255
South          ``clk``, ``rst_n``, ``scan_enable``,     M5, M7    ``clk`` at the centre on M5, reset and scan inputs
               ``scan_in``, ``scan_out``                          west of it, scan outputs east of it
=============  =======================================  ========  =====================================================

West and east pins are spread evenly from the core's south edge to the B0 north
edge, north pins across the core's width. Consecutive pins alternate between
the two layers of their edge, and every pin is placed on a track of its layer.
Pins are 0.192 um deep and as wide as the layer's minimum width.

Power grid
----------

=====  ========  =============================  =========  ==========================================
Layer  Width     Spacing and pitch               Offset     Role
=====  ========  =============================  =========  ==========================================
M1     0.018 um  rows (0.54 um per pair)        0          cell rails
M2     0.018 um  rows (0.54 um per pair)        0          cell rails, joined to M1
M5     0.120 um  0.072 um apart, 5.4 um pitch   0.300 um   over and between the macros, joined to the
                                                           macros' M4 rails and to M2
M6     0.288 um  0.096 um apart, 5.4 um pitch   0.513 um   joined to M5
M7     0.544 um  0.800 um apart, 10.8 um pitch  2.700 um   block supply pins, joined to M6
=====  ========  =============================  =========  ==========================================

The M6 to M7 vias, in the core grid and in the macro grid, are drawn with a cut
pitch of 0.078 um. The default array puts V6 cuts 34 nm apart, against a
spacing rule of 45 nm.

Tap cells
---------

``TAPCELL_ASAP7_75t_L`` is placed at both ends of every row segment and every
25 um along it. The channel rows are shorter than the tap pitch, and any row
segment that ends up without a tap gets one at its centre.

Placement
---------

Synthesis keeps the hierarchy of every module through technology mapping
(``SYNTH_HIERARCHICAL`` with no size threshold) and the netlist is flattened
afterwards (``flow/flatten.tcl``), so that every cell's name begins with its
unit's instance path, such as ``u_slice3.u_tags_north._0123_``. Only the
block's own reset registers, a tie cell and twelve buffers and inverters
(14 cells) carry no unit. Global placement
holds each unit to its place in the floorplan with a fence:

==================  ==========================================  ==================================================
Fence               Cells                                       Rectangle
==================  ==========================================  ==================================================
slice N             ``u_sliceN`` outside its tag arrays         slice N's channel between the macros' halos, the
                                                                height of the macro row
slice N north       ``u_sliceN.u_tags_north``                   slice N's column, from the macros' halo to the
                                                                north strip
slice N south       ``u_sliceN.u_tags_south``                   slice N's column, from the core's south edge to
                                                                the macros' halo
west                ``u_queue0`` to ``u_queue3``,               from the core's west edge to slice 0's halo
                    ``u_request_crossbar``
east                ``u_return_crossbar``                       from slice 3's halo to the core's east edge
(none)              ``u_fill_unit``, the top level              the north strip, in whole rows sized for these
                                                                cells at 50%
==================  ==========================================  ==================================================

A port buffer joins the fence of the cells on its inner net. The global
placer honours a fence only as the group of a power domain, places the cells
of each fence on their own within the fence's bounding box, and sees only the
fence's own cells as obstacles. The fences are therefore disjoint
rectangles clear of the macros' halos, where the rows stop, with the tap
cells inside each as members. A power domain can't be removed from a
database again, so global placement runs in a session of its own on a copy
(``flow/fenced_place.tcl``) and only the cell locations come back. Buffers
that the resizer adds during timing-driven placement would belong to no
fence and be drawn into the north strip, so they are not kept, and the place
stage repairs the legalised placement. A fanout limit of 32 there builds a
buffer tree for ``scan_enable``, whose port buffer drives 13,800 pins until
then.

Cells by unit and column after global placement and legalisation, the
columns as in the clock tree section below (run 22 without fences, counting
registers and clock gates, which alone carried their unit's name then; run
23 with them, counting every cell):

=============  ======  =======  =======  =======  =======  =====  ====================
Unit           West    Slice 0  Slice 1  Slice 2  Slice 3  East   Own column (22, 23)
=============  ======  =======  =======  =======  =======  =====  ====================
Slice 0 (22)   495     1,560    378      114      103      45     58%
Slice 1 (22)   0       326      1,603    611      117      38     59%
Slice 2 (22)   0       4        31       1,423    1,237    0      53%
Slice 3 (22)   298     932      212      645      564      44     21%
Slice 0 (23)   0       8,182    0        0        0        0      100%
Slice 1 (23)   0       0        8,182    0        0        0      100%
Slice 2 (23)   0       0        0        8,182    0        0      100%
Slice 3 (23)   0       0        0        0        8,182    0      100%
West (23)      4,054   0        0        0        0        0      100% (82% in run 22)
East (23)      0       0        0        0        0        6,190  100% (97% in run 22)
=============  ======  =======  =======  =======  =======  =====  ====================

The wire length after legalisation rose from 396,234 um (run 22) to
433,263 um (run 23), since the refill and response buses now run from the
slices to units at the edges instead of meeting them halfway.

Each bit of the fill unit's write data drives one data macro in every
slice, four pins spread over the whole macro row. Left to the resizer, each
such net became a chain of ``BUFx12f`` and ``BUFx6f`` buffers that crossed
the row at mid height, so that 774 buffers stood in the slice channels
between the macros' pins, up to 306 in one channel (run 24). The place stage
therefore gives every such net one ``BUFx2`` (RVT) for each slice at the north
mouth of the slice's channel, two rows above the macros, which drives that
slice's macro pin (``flow/branches.tcl``). The long part of the net then
runs in the north band, where the resizer buffers it further. On run 24's
global placement this added 1,024 buffers on 256 nets, the place stage's
repair added 2,715 buffers instead of 3,271, and the cell area in the four
channels after legalisation was 56, 58, 64 and 54% of the channel against 58,
63, 69 and 56%.

The channels hold the only rows in the macro row, and their rows are only
7.85 um wide between the macros' halos, so a channel's 659 um2 of rows
already hold 55 to 59% in the slice's own cells after global placement. Run
26 still had 57 to 66% of each channel's area in cells at the end of its
global-route stage, 76 to 84% of the rows, and its router left 7,152
violations after five passes. Two kinds of net put the resizer's buffers
there:

- Tag write data and enables. A net from the slice's own logic with many
  loads in one of its tag arrays got its fanout tree at the driver, with
  ``BUFx16f`` roots in the channel. Every such net with 8 or more loads in a
  band now gets a ``BUFx4f`` (RVT) for those loads at their centre in the
  band (368 nets in all).
- Read data. Each bit of a slice's read data leaves the channel through the
  inverter after its register's ``QN`` and crosses the macro row to the
  return crossbar in the east column. Driven by an ``INVx1``, each bit got a
  buffer half-way, in another slice's channel. At the end of run 26's
  global-route stage, 501 of the 555 repair buffers in slice 2's channel
  led back to registers of slices 0, 1 and 2 (206, 200 and 95), and in a
  trial of the place stage with the tag buffers alone, 402 of the 518 in
  that channel were on the read data. Every inverter of a slice that drives
  the return crossbar is now an ``INVx6`` of its own Vt (1,072 inverters).

On run 26's global placement the two took the place stage's repair from
1,208 nets and 2,715 buffers to 664 nets and 1,477, the repair buffers in
slice 2's channel from 122 to 25 um2, and the cells in the four channels
after legalisation from 59, 59, 65 and 57% of the channel to 51, 55, 54 and
52% (run 27).

Scan and clock gates
--------------------

Every flip-flop is synthesized as ``DFFHQN`` (``DFFHQx4`` is excluded) and
replaced by the ``SDFH`` of the same drive and flavour before global placement.
The scan enable of each scan flop is ``scan_enable``. Until the chains are
stitched, each scan input is tied to the flop's own output. The clock gates are
the RTL's own ``ICGx1`` instances, and the flow stops if the test enable of any
of them is not ``scan_enable``.

Scan chains
-----------

The scan stage stitches eight chains on the placed database. The scan flops
are ordered in a snake through bands of eight rows (2.16 um) from the south
edge, west to east in even bands and east to west in odd ones, and the snake is
cut into eight pieces that differ by at most one flop. Chain i runs from
``scan_in[i]`` through the scan input (``SI``) of each of its flops in turn, each
flop's ``QN`` driving the next one's ``SI``, to ``scan_out[i]``. The data macros
are not scanned.

The scan inputs get a ``BUFx2`` port buffer each, since they had no load when
the ports were buffered. The RTL ties ``scan_out`` low, so the input of each
output port buffer is moved from the tie net to the last flop of its chain, and
the unused tie cell is removed. The stage then repairs slew and capacitance,
legalises the new cells, and traces every chain through the netlist.

Once the clock tree is built and balanced, the tree stage stitches the chains
again (``scan_restitch.tcl``), this time by clock leaf. A stitch by placement
alone, before there is a tree, joins flops of different leaves on most links:
in run 8, 11,542 of the 13,408 links. Each such link sees the skew between two
leaves and the 5% derate on their uncommon clock paths, and about 13,000
hold buffers went on the scan links in all. The restitch groups the scan
flops by the net on their clock pin, orders the leaves in a snake over their
centres through bands of 8.64 um from the south edge, and takes the flops of
each leaf nearest first, from the last flop taken. The walk is cut into eight
pieces that differ by at most one flop, each piece is joined from the net
that drove the first scan input behind ``scan_in[i]`` to the buffer of
``scan_out[i]``, and buffers that lost their last load are removed. With run 11's 1,726 leaves,
at most 1,725 of the links join two leaves.

``SDFH`` has only an inverted output, so each flop inverts the chain. The trace
counts the inversions, including any inverter that repair puts on a link. The
tree stage and the routing stage trace the netlist again and rewrite the file.

Chain file
~~~~~~~~~~

``build/flow/scan_chains.txt`` describes the chains for the shift simulation.
Lines that start with ``#`` are comments. Each chain begins with a header line,
followed by one line for each flop in shift order, starting at ``scan_in``.

==========  ======================================  ==============================================
Line        Fields, separated by spaces             Meaning
==========  ======================================  ==============================================
Header      ``chain`` INDEX LENGTH INVERSIONS       chain i of 0 to 7, its number of flops, and the
                                                    inversions from ``scan_in[i]`` to ``scan_out[i]``
Flop        INSTANCE INVERSIONS                     instance name as in the netlist, without escape
                                                    characters, and the inversions from ``scan_in[i]``
                                                    to this flop's ``SI``
==========  ======================================  ==============================================

With buffers only on the links, flop k (counted from 0) has k inversions ahead
of its ``SI`` and the chain has LENGTH inversions in all. A bit that enters
``scan_in[i]`` therefore leaves ``scan_out[i]`` LENGTH clock edges later,
inverted when LENGTH is odd.

Clock tree
----------

The macros' clock pins are taken off ``clk`` before the tree is built, because
the tree builder would otherwise give them a tree of their own.

The trunk follows the plan (Specification, Clock tree) and is built before the
tree builder runs (``flow/clock_trunk.tcl``). A root ``BUFx12`` stands by the
``clk`` pin at the south centre and drives two trunk ``BUFx12`` in the middle
of the south band, one west and one east of the centre. Each of them drives
the branch ``BUFx12`` of three columns at the foot of the column in the south
band: the west column, slice 0 and slice 1 from the west one, slice 2, slice 3
and the east column from the east one. A slice's column runs from its west
macro's west edge to its east macro's east edge, and the west and east columns
take the rest of the core. Every sink of ``clk`` (the clock gates and a few
ungated registers) is moved to the branch net of the column it stands in. A
column with no sink of its own gets no branch buffer: on run 12's scan
database the east column has none, since the return crossbar's registers hang
on clock gates that stand in slice 3's column. The trunk's buffers are fixed
while the tree builder runs, which would otherwise move each branch buffer to
the middle of its sinks, and are released after it.

The tree builder then builds the trees below these nets with ``BUFx4``,
``BUFx8`` and ``BUFx12`` (LVT) and sink clustering: a tree on each trunk net,
which balances the branch buffers against each other, and below each branch a
tree up its column to the clock gates, which it treats as sinks, with a
subtree below each gate. The tree is estimated with M5's wire resistance
(19 ohm/um) instead of the platform's clock default of 51 ohm/um, since the
tree is routed on M4 to M7. The trunk's nets are named apart from its buffers
(``clock_trunk_net``, ``clock_branch_net_N``): in run 18 each net took its
driver's name, and the written netlist declared seven names twice, which
every Verilog reader of sign-off and of the scan check refused.

The tree builder by default puts a rule of double width and spacing on the
upper nets of each tree it builds (781 of run 12's 3,848 clock nets). The
flow builds the tree without it (``-apply_ndr none``): on run 18's scan
database with no rule (run 20), the router's first pass left 20,559
violations in 11 minutes on 8 threads at 9.9 GB, against 32,014 in 45
minutes on 12 threads at 21.9 GB with the rule (run 18). Clock nets are then
routed at the plain width and spacing like any signal. The rule held the
clock's spread on the routed database lower: without it, the skew over
registers and macros was 103.8 ps at the slow corner in run 21, against
79.9 ps with it in run 18.

The tree builder balances the gated branches only coarsely. On run 4 the mean
arrival of the registers behind one gate ranged from 363 to 512 ps at the slow
corner, while the registers behind any one gate were mostly within 10 ps of
each other. The branches are therefore balanced after the tree is built, from
the arrivals measured at the slow corner with the tree's estimated parasitics.
First each macro's clock pin is connected to the latest net of the ungated
tree within 40 um whose arrival is at least 20 ps ahead of the registers'
98th percentile, or to the net whose driver is nearest the pin where no net
qualifies. A net behind a clock gate is never used, since it would stop the
macro's clock. On the nearest net the macros' balance chains ran to 6 to 13
buffers in run 24. On that run's scan database the latest qualifying net
left the gate branches from -110.5 to +47.1 ps of a 643.3 ps target with 937
balance buffers, against -225.1 to +10.8 ps of 651.4 ps with 1,071 buffers.
The balance then runs in two levels:

1. Gates. A branch is a clock gate with the registers below it, the
   registers of one net of the ungated tree, or a macro. A branch's position
   is the arrival of its latest register, or of the macro's clock pin. The
   target is the 98th percentile of the registers' branches, for the macros
   too, since the skew target counts their clock pins. Until run 22 a
   macro's target was 40 ps earlier, which took part of its 50 ps input hold
   off the data paths, and the routed skew of run 22 started at the macros,
   40 ps ahead of the registers' mean. A
   branch that is early by more than 0.7 of a buffer delay gets a chain of
   ``BUFx2`` (LVT) right ahead of its clock pin, one buffer per buffer delay.
   A gate or macro more than 10 ps late, with no chain, is moved to the
   latest net of the ungated tree within 40 um that arrives early enough, at
   most twice, since the wire to the new net can make it late again.
2. Leaves. Every net that drives register clock pins is a branch, placed by
   the mean arrival of its registers, with the same target. Early leaves get
   a chain ahead of their registers, whose last buffer is a ``BUFx4``, since
   a ``BUFx2`` driving a leaf's registers gave clock pin slews up to 126 ps
   at TT in run 22. Nothing is moved at this level.

The buffer delay starts at 17 ps for gates and 25 ps for leaves, whose last
buffer drives all their registers. It is measured once, on the chains of the
first pass, and the first pass rounds the number of buffers down, so that the
balance rather delays too little than too much. A chain lies outside the
common path of two registers in different branches, so its delay counts into
the 5% timing derate, about 1 ps for each buffer, and lengthens the scan
links' hold requirement by as much.

Once the tree is built, ``clock_tree_built`` is set and the flow SDC is read
again, so that the port budgets count from the registers' mean arrival. Setup
and hold are then repaired with the slow (SS Liberty with the macros) and fast
(FF Liberty with the macros) corners loaded together, setup first. Most hold
misses after the tree are on scan links, and the resizer mends about one
endpoint a second, so every scan input (``SI``) with a hold miss at the fast
corner first gets a chain of ``BUFx2`` ahead of it, one buffer for each 10 ps
of the miss. A second pass finds the few links that are still short. The
resizer then mends the remaining hold misses, with no margin.

The targets are a skew of 40 ps and port registers within 30 ps of the mean
arrival, at both corners. The stage reports the latency of every register and
of the port registers against the mean, and the clock arrival at each macro.
Port registers are the first registers behind every input except ``clk`` and
``scan_enable``, and the last registers ahead of every output.

Runs 9 and 10 tried three changes to the balance (commit ``647c706``): a
leaf's chain ahead of the tree buffer that drives it, so that the registers
keep the tree's driver; a macro's chain ending in a ``BUFx8``, since a macro's
clock pin takes about 25 fF; and leaf nets of over 50 um split between their
driver and a copy of it. On run 8's scan database (run 9, tree stage only) the
register and macro clock pins over 60 ps of slew at the slow corner fell from
51 to 3 (the macros had 120 ps behind a ``BUFx2``), and the skew right after
the balance from 48.6 to 40.6 ps. On the global routes of run 10, however, the
skew at the slow corner was 101.8 ps against run 8's 73.7 ps: one level-2 net
of slice 1's output register gate reached a leaf buffer 114 ps late. Run 10's
global-route stage then overflowed after its scan-link buffers. The changes
were taken back, and the clock slew of the stage above stays open.

Routing and fill
----------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks. Over the
macros M6 is the only horizontal layer, since the macros block M1 to M4, and
the read data of every slice (256 bits) crosses the macro row there to the
return crossbar in the east column. With the platform's flat 25% capacity
reduction on every layer, run 4's tree database overflowed on M6 over the
east macros of slices 1 and 2 (243 overflows after three rip-up passes). The
reduction is therefore 30% on M2, where pin access needs room, 25% on M3 and
10% on M4 to M7, which have no cell pins. The same database then overflowed
41 times after three passes.

The router is run without leave to keep congestion, so the stage stops on any
overflow. Timing is then repaired on the global routes' parasitics: electrical
limits first, then setup, each followed by legalisation and an incremental
global route. Scan links that miss hold by less than 8 ps of margin get the
same bulk chains of ``BUFx2`` as after the tree, and the resizer then repairs
the remaining hold misses without margin. With a margin of 10 ps (run 12) it
stuck at one scan enable pin at +2.7 ps for over 500 iterations, and the hold
ECO after routing mends what extraction shows. In run 7, with the chains stitched
before the tree, the resizer stopped improving at single scan inputs and went
on for over 1,700 iterations. With the chains stitched by leaf (run 11), the
bulk pass left 136 misses, none on a scan input and most on the refill data
behind ``l2_fill_data``, and the resizer mended them with 60 buffers in 14 s.
Antennas are repaired on the global routes. The stage saves
``groute.odb`` and the routing guides.

Detailed routing reads ``groute.odb``, checks antennas again and repairs them
with a second detailed route where needed. With the tree builder's
double-spacing rule on the clock nets, the router's passes took 40 to 70
minutes and the route stage stopped after the third pass: in run 12, on 14
threads, the three passes took 37, 47 and 39 minutes and left 28,905, 6,500
and 5,135 violations; in run 18, with the clock trunk, on 12 threads, they
took 45, 64 and 51 minutes (26.2 GB at the peak) and left 32,014, 7,402 and
6,351. Without the rule (run 20, run 18's tree on 8 threads) the router
reached no violation after six passes in 26 minutes, at 10.7 GB: 20,559,
2,887, 2,287, 105, 13 and 0. The route stage now lets the router go on to
no violation or to its twentieth pass, and what is left then stands as
routing misses in sign-off. In run 21, the first full flow with this
setting, the router took the same six steps to no violation in 20 minutes
on 12 threads (11.9 GB at the peak), and no antenna was found. Run 22,
the same scripts from a clean clone, needed seven passes and 23 minutes,
since its database had parted from run 21's in the tree stage, whose
detailed placement does not repeat to the bit between runs.

The rows are filled with the platform's plain filler cells. Decap cells carry
M1 obstructions that can meet wires that are already routed, so they are not
used. The taps stay in place. The stage writes ``final.odb``, ``final.def`` and
``final.v``, and traces the scan chains again.

ECO
---

The ``eco`` stage repairs the routed database in rounds (``flow/eco.tcl``).
Each round is measured in a session of its own: the routed wires are
extracted with the platform's OpenRCX rules, the one set of parasitics is
read for both corners, and the session writes the worst setup and hold
slack, the failing endpoints and their sum at each corner, the pins over
Liberty's slew and capacitance limits, and the SLVT share
(``flow/eco_find.tcl``, ``flow/eco_extract.tcl``). Extraction drops the
router's patches from the database in memory, so measuring and repairing
never share a session.

**Supply via stacks.** The M5 straps, 5.4 um apart, meet every M2 rail
through a stack of vias with M3 and M4 pads (``flow/eco_supply.tcl``). At
the channels' mouths the route stage's router left signal wires on the M3
track beside such a pad after its last pass: 16 of run 27's 20 violations
were M3 spacing and end-of-line rules between a signal and VDD or VSS,
against 15 stacks. Before anything else, the stage takes out every stack
whose M2 to M3 via lies within 0.1 um of such a marker, its vias from M2
to M5 and its M3 pad, so that its rail reaches the straps through the
stacks 5.4 um to either side. A stack stays where its M2 rail has no other
stack: the rails in a slice's channel run only between its two macros, and
in run 33 two of them were left without a strap, which sign-off's LVS
found as an open VSS. On run 31's routed database the stage now takes out
13 stacks and keeps 2 in slice 3's channel; the drop at those rails was
not computed apart from the block's IR drop check.

**Vt round.** The first repair swaps masters between the LVT, RVT and SLVT
cells of one layout (``flow/eco_vt.tcl``): the pins, the outline and so
every wire stay where they are, and the extracted parasitics remain those of
the result. A swap of an OpenROAD session keeps the parasitics read from the
SPEF (a trial swapped five cells of one path and read the same slack before
and after reading the SPEF again). The round runs in two sessions, since the
port budgets count from the register nearest the mean clock arrival, which
the constraints choose when they are read: on run 27's database a session
that went on after the clock step with the first choice read -0.6 ps of
setup at SS, and a new session on its database -16.8 ps.

1. Clock tree. Every buffer and inverter of the tree knows the registers and
   macro clock pins below it. A buffer moves to a faster flavour where some
   of its sinks lie more than 15 ps (12 ps at FF) after the registers' mean
   arrival and the move, of up to about 6 ps at SS and 4 ps at FF, takes
   none of them more than that before it, and to a slower flavour the other
   way; only the highest such buffer of a branch moves in a pass, and the
   tree is timed again after each of up to twelve passes. Clock gates and
   the registers keep their cells.
2. Setup. On each failing path at SS the cell of the data path with the
   largest delay that has a faster flavour moves to it, one cell a path in
   each of up to ten passes. SLVT stops at 31% of the cells (the limit is
   32%). OpenROAD's own Vt swap (``repair_timing -sequence vt_swap``)
   stopped with a segmentation fault in the global router's callback in
   such a session, and is not used there.
3. Slew. The driver of every net with a pin over Liberty's limit at either
   corner moves to a faster flavour, up to SLVT.
4. Hold. On each failing path the data path cell with the largest delay
   whose setup slack keeps 25 ps moves to a slower flavour, one cell a path
   in each pass, with a margin of 5 ps. The timer's path begins at the
   clock's source, so the tree's cells are left out by name. Setup is then
   repaired again.
5. Useful skew. Where a setup path still fails with every cell at its
   fastest flavour, the lowest clock buffer above its capture register that
   has a slower flavour moves to it, if every register below that buffer
   keeps 15 ps of setup on the paths it launches and 10 ps of hold on those
   it captures; the log names the register and pin that stop it.

**Routed rounds.** While failing endpoints or pins over a limit are left,
a routed round repairs the best database so far on its extracted
parasitics and routes it. The route stage's own violations do not start a
round, since a round leaves their nets as they are:

1. Setup, by Vt swap and sizing only (``repair_timing -sequence
   vt_swap,sizeup``), while every net still has its wires.
2. Slew. The nets with a pin over Liberty's 320 ps at either corner are
   taken from the extracted parasitics before any net changes (run 29 took
   those over 310 ps, 36 nets for 4 over the limit, and their buffers'
   route left shorts). A net of more than 16 loads
   is split into groups of up to 16 loads by halving its extent, each group
   behind a ``BUFx4f`` at its centre. Any other such net gets one
   ``BUFx6f`` halfway between its driver and its loads' centre, or, where
   that point lies on a macro, beside the macro row 5 um clear of any
   channel's mouth or in a slice's channel at the same height, at the point
   that splits the net most evenly, with
   no more than 8 buffers so moved in one channel (a halfway point that lies
   in a channel itself is not counted; run 29 put 11 into slice 2's): slice 0's read data inverters
   drove the return crossbar 155 um away across the macro row in run 27
   (391 ps at SS, 365 ps at FF, on the wire's resistance more than the
   driver), and in run 28 the halfway point put 25 of 36 buffers into slice
   2's channel, where the router left 7 shorts. ``repair_design``, which judges
   every net by its own estimate, put 213 buffers on 89 nets of run 27's
   database after the Vt round, which had 4 nets over the limit; it is no
   longer run.
3. Hold (``repair_timing -hold``), with the platform's wire values, since the
   hold buffers stand at their loads.

Registers and clock gates keep their cells and the clock nets their
drivers. Every unchanged cell is locked while the new and resized cells are
legalised, and a Vt swap within one layout does not count as a change. The
nets that are new, have other pins or touch a changed cell lose their wires
and get global routes by an incremental global route.

The detailed router routes every net that has global routes, and the
global router leaves them on every net: in run 27's ECO round, with all of
them, the router's first pass worked the whole die again (21,971
violations), moved the wires of 172 clock nets and left -65.4 ps of setup
at SS and -26.3 ps of hold at FF against -10.3 and -6.2 ps before it. Only
the nets to route now keep their global routes; every other net keeps its
wires and has its global routes taken away, so the
router takes it as it stands. A trial on run 27's routed database with 104
nets routed so had 192 violations after the first pass. A trial that also
kept the global routes of every net within 2 um of a routed one kept them on
39,510 nets, the whole die again, and was stopped. The nets of the input's
router violations are no longer routed again: on run 29's database a round
that routed them with its 4 slew buffers left 16 violations, 2 of them
shorts between slice 2's north tag nets at its north mouth, and one that
left them as they were ended with the route stage's 20 violations and no
short.

The router works on boxes of seven gcells and takes a pin into every box
where the pin's own wire meets it. Where none of the pin's access points lies
in that box, it stops with DRT-1231 (a pin without an access point): in run
21 a scan enable pin reached 5 nm into the box west of its access point, and
its M2 wire ended on the edge, and in the trials of run 27's database the
same D pin of a fill unit queue register stopped it in its third pass.
The pin is read from the router's log, its net loses its wires, gets its
global routes back, and the route runs again, up to eight times. The router
also rips up nets near its violations; a net without global routes can then
be left without wires (11 nets in a trial on run 27's database), and such
nets get their global routes back for up to two more routes. A round whose
route still leaves a net open, or stops otherwise, is not kept.

A round is kept when its route leaves no more shorts than the database it
started from (LVS sees them too: 4 of run 28's 7), it leaves fewer failing
endpoints, pins over a limit and router violations together than the round
before, and it takes no more than 2 ps from a worst setup or hold slack; the Vt round is kept when it leaves
fewer misses, or as many with less negative slack. The stage ends after a
round that leaves no miss, a round that is not kept, or its last round (``ECO_ROUNDS``, 3
by default).

**Violation sessions.** When at most 20 router violations stand after the
rounds and they name signal nets, those nets lose their wires, get global
routes alone and are routed again, every other net keeping its wires and
no clock or supply net touched (``flow/eco_violations.tcl``). Where the
router then leaves violations on other nets, the next session starts again
from the same database with those nets added, up to three sessions. A
session is kept when it leaves fewer violations, no more shorts and no more
misses, within 2 ps of every worst slack, and the first kept session ends
the sessions. In run 37 the first session routed 2 nets and left 3
violations, 2 of them shorts with two nets beside them, and the second
routed those 4 and left 1, an M3 spacing marker between VSS and
``u_slice3.valid_clear[32]`` at a kept supply stack, where the net's load,
the input pin of a tag array inverter, lies beside the stack; rerouting
alone did not clear that one.

**Keep-out sessions.** A spacing violation between a supply net and a
signal net on M2 to M4 that stands after the violation sessions lies at a
supply via stack that the supply step keeps, since its rail has no other.
Such a violation gets sessions of the same kind, in which a routing
obstruction over the marker, the gap between the stack's pad and the wire,
keeps the router's wires off the pad while the named nets are routed again
(``ECO_KEEPOUT_DRC`` in ``flow/eco_violations.tcl``); the obstruction is
removed before the database is written, so neither the DEF nor the GDS
holds it. The router keeps its spacing to an obstruction, but leaves a wire
on the track beside a supply pad too close. Trials on run 37's database
at 12 threads: the marker's obstruction with ``u_slice3.valid_clear[32]``
alone left a short with ``u_slice3.result_line[21]`` on M3; with that net
added the second session left no violation. Two other trials failed: an
obstruction one track pitch wider than the pad on both sides put the
wires already beside the pad into violations, and moving the inverter to
the nearest free sites, 0.86 um east and one row down, brought its output
net onto the same track and into a short with a neighbouring pin. The
second session's database passed sign-off's routing check (``signoff run
--only routing`` on the trial's database).

The stage writes the kept round's database as ``eco.odb``,
``eco.def`` and ``eco.v``, which the GDS, the hand-off views, sign-off and
the project's checks read, and traces the scan chains again.

In run 8 the router's first pass worked the whole die again, since the
routed database still had violations, and ended with 8,181 against the
5,195 it started from, after 36 minutes. The stage therefore routes nothing
when the route stage's violation report (``route_drc.rpt``) lists more than
200 violations, and ``eco.odb`` is then the routed database after the Vt
round.

Run 22's hold misses at sign-off were all ``l2_fill_data`` into the fill
unit's refill data register (``fill_data``), 54 endpoints at FF. On the worst
of them the input delay counted from a clock arrival of 320.4 ps, and the
register's clock arrived at 382.7 ps: the refill data gate's output rose at
281.5 ps, and the three buffer levels below it, which the gate's 256
registers need, took another 101 ps. The data reached the register through
the port buffer, a hold buffer and one gate at 381.4 ps. The register sits
late in the tree and its input path is short, so it has the least hold room
of all inputs, while its setup at SS had little room left for the ECO's
buffers. Since run 24 the global-route stage repairs hold with the 11 ps that
hold lost after it in run 22, which puts buffers on these inputs while setup
still has room on the global routes.

B0 revision
-----------

B0 is the same design in a lower outline. It is built from A0's final netlist
and layout (``eco.v`` and ``eco.odb`` in A0's build folder) into a build folder
of its own, ``build/b0``, and its netlist may differ from A0's only by sizing
and buffering that keep it equivalent. ``signoff/cluster_icache_b0.toml``
judges it as the design ``cluster_icache_b0`` and holds its ports, logic and
pin order to A0's final database.

Outline
~~~~~~~

The B0 core keeps A0's width and its west, east and south edges. The north
edge is lowered by the B0 strip (see B0 strip above), which the floorplan
stage derives from A0's database. The die keeps the 2.16 um margin on every
side.

==============================  ===============================  ===============================
Quantity                        A0                               B0
==============================  ===============================  ===============================
Core                            204.066 x 136.080 um             204.066 x 128.790 um
Core area                       27,769.3 um2                     26,281.7 um2
Free area (core less macros)    16,533.5 um2                     15,045.8 um2
Die                             208.386 x 140.400 um             208.386 x 133.110 um
Die area                        29,257.4 um2                     27,738.3 um2
North band                      y 107.760 to 138.240 um          y 107.760 to 130.950 um
==============================  ===============================  ===============================

The strip is round(16,533.5 / 11 / 204.066 / 0.27) = 27 rows, or 7.29 um. The
B0 die area is the sign-off goal of ``cluster_icache_b0``. With the same cells
the utilisation rises by the ratio of the free areas, about 11 to 10.

Floorplan
~~~~~~~~~

``floorplan_b0.tcl`` reads A0's final netlist and, beside it, A0's final
database. The fillers and taps that the netlist carries belong to A0's rows
and are removed. Die, core, rows and tracks are made as in A0 with the lower
north edge, and every macro takes its location and orientation from A0's
database, so the macro row stays centred below the B0 north edge. Every signal
pin takes the shapes of its A0 pin. Pins on A0's north edge are moved down by
the strip and keep their x, layer and order, and the west, east and south pins
are not moved. ``taps.tcl`` then places the taps of B0's rows, and the power
grid is A0's ``pdn.tcl``.

The stage stops when a cell of the netlist is missing from A0's database or is
another cell there, when the two hold different numbers of cells, when an A0
pin touches other than one edge of the die, and when B0's die, core, macros or
rows differ from A0's other than by the strip at the north edge.

Netlist and placement
~~~~~~~~~~~~~~~~~~~~~

A0's clock tree buffers, balance chains, hold buffers and scan chains stay in
the netlist as they are. Every cell starts at its A0 location. The north
band, from the top of the macro row to the north edge, is 27 rows lower in
B0, and A0 fills it unevenly. Its tag arrays are densest in the rows next to
the macros and sparsest just below the north strip. The band is therefore
mapped in y column by column, in columns of 100 sites (5.4 um). In each
column the A0 rows share the B0 rows from the column's lowest occupied row
up, in proportion to their cell area, so the column is evenly filled and its
rows keep their order. The map is interpolated in x between column centres,
so that an A0 row stays one row across a column edge, and the placement is
then legalised. A uniform scale of the band (0.7587) pushed A0's dense rows
past full in run 30, and legalisation moved cells by up to 12.1 um. No
fences are used, because the cells start from A0's fenced placement and only
the legaliser moves them.

The tree is not built again. A new tree would replace A0's clock buffers, and
the scan chains of A0 are stitched by clock leaf, so a new tree would call for
a new stitch and a new scan order. The chains are therefore left as they are,
and the tree stage traces them and stops if any chain differs from A0's chain
file in its flops or their order. Buffers and inverter pairs on the links are
not compared. The tree's own buffers stay, and the tree is balanced again
on B0's placement with A0's branch balance (Clock tree): the north band's
sinks moved with the lower edge, and without it the skew over registers
at the end of B0's global-route stage was 115.4 / 64.0 ps (SS / FF) in a
trial on run 29's A0, against 69.1 / 45.4 ps with it in run 38, on a
stand-in for A0. Its delay chains are buffers, numbered on from A0's, and a
clock gate or macro that it moves goes to another net of the same tree,
which the frozen check's logic rule allows; a pin behind one of A0's delay
chains is not moved, since that chain would lose its load. Repair is by
sizing and buffering only. The resizer runs without
pin swaps, gate cloning and buffer removal, and hold on the scan links is
mended with ``BUFx2`` chains as in A0. Global routing, detailed routing and the
hold ECO are A0's stages, run on B0's databases.

The global-route stage (``global_route_b0.tcl``) balances the tree once more
on the first global routes, ahead of its first repair: the same balance
(``clock_balance_b0.tcl``), one pass at a time inside an incremental global
route, with arrivals measured on global-route parasitics and buffers
inserted on placement parasitics, as the scan link hold repair does. In run
39 the tree stage left 43.0 / 44.2 ps of skew on placement parasitics and
the first global routes made it 106.4 / 72.0 ps; 144 registers under six
tag and fill queue entry gates in the north band came 20 to 80 ps later
than on the placement estimate, and 297 ungated registers of the refill
data and the return crossbar 13 to 33 ps later (run 41). In run 41's trial of this
step on run 39's tree-stage database, three gate passes and two leaf
passes added 410 buffers and took the skew to 79.2 / 62.6 ps, with the
mean 19 ps later; its latest branch stayed about 62 ps after the target,
among clock pins behind delay chains, which the balance does not move. At
the end of that stage the skew was 82.2 / 63.8 ps and setup -24.9 ps,
against 109.7 / 73.4 ps and -113.6 ps in run 39.

Such a branch is now mended by shortening its chain
(``b0_shorten_chains``): at the start of each gate pass, every gate-level
branch (gate, macro, net of ungated registers) more than 10 ps after the
target whose clock pins hang on a delay chain loses buffers from the
chain's head, as many as leave it nearest the target by the arrivals along
the chain on the global routes. The last buffer, which drives the pins,
stays, and a removed buffer's loads move to its input net. Run 44 also
moved a chain's head to an earlier tree net where removing buffers was not
enough, and came out worse (46.0 / 46.8 ps after the balance); run 45
removes buffers only. On run 42's tree-stage database (from run 40's A0)
run 45's first step took the refill data gate's branch from 62.1 ps late
to 6.2 ps by removing two of its chain's three buffers, and the three steps
removed 8 buffers in all:

==========================================  ======================  ======================
Figure                                      Run 41                  Run 45
==========================================  ======================  ======================
Skew, SS / FF, after the balance            79.2 / 62.6 ps          28.5 / 41.3 ps
Setup / hold, end of the stage              -24.9 / +6.3 ps         -13.6 / -0.2 ps
Setup TNS, end of the stage                 -486.2 ps               -33.6 ps
Skew, SS / FF, end of the stage             82.2 / 63.8 ps          30.5 / 41.8 ps
Port registers from the mean, SS, end       -13.6 to +67.4 ps       -12.6 to +11.7 ps
Global route overflow                       0                       0
==========================================  ======================  ======================

Run 45's worst setup path is the input ``l2_req_ready`` through the fill
unit into slice 3's ``waiting`` register, counted from its reference
register's late arrival; its worst hold path is refill data into a macro's
write data, whose 50 ps hold the hold ECO mends on the routed database.
The skew at FF stays over 40 ps: the earliest register at FF is 28.7 ps
before the mean there, as in runs 39 and 41, while the earliest at SS is
14.8 ps before it. Which registers these are was not read.

==============  ======================================  ====================
Target          Scripts                                 Database
==============  ======================================  ====================
b0-floorplan    ``floorplan_b0.tcl``, ``taps.tcl``      ``floorplan.odb``
b0-pdn          ``pdn.tcl``                             ``pdn.odb``
b0-global       ``global_b0.tcl``                       ``global.odb``
b0-place        ``place_b0.tcl``                        ``placed.odb``
b0-cts          ``clock_b0.tcl``,                       ``cts.odb``,
                ``clock_balance_b0.tcl``,               ``scan_chains.txt``
                ``clock_balance.tcl``,
                ``scan_hold.tcl``, ``scan_trace.tcl``,
                ``scan_order.tcl``
b0-groute       ``global_route_b0.tcl``,                ``groute.odb``
                ``global_route.tcl``,
                ``clock_balance_b0.tcl``
b0-route        ``route.tcl``                           ``final.odb``
b0-eco          ``eco.tcl``                             ``eco.odb``
b0-gds          ORFS's KLayout merge                    ``eco.gds``
b0-pins         ``scripts/compare_pins.tcl``            on ``pdn.odb``
b0-report       ``report.tcl``                          on ``global.odb``
b0-congestion   ``band_congestion.tcl``                 on ``global.odb``
b0-signoff-run  the flow to ``b0-gds``, then sign-off   ``build/signoff/b0``
==============  ======================================  ====================

``B0_FROM`` names A0's build folder (``build/flow`` by default) and
``B0_BUILD`` B0's. A0's files are hashed into B0's stamps but are not
prerequisites, so that no B0 target rebuilds A0.

Supply feed points
~~~~~~~~~~~~~~~~~~

Sign-off feeds each supply net on every second M7 strap, counted from the
west, at y = 10, 30, 50 um and so on wherever the strap reaches, at the
strap's centre line. ``scripts/power_sources.tcl`` prints these points from a
routed database as the ``[power]`` section of a configuration, and
``make check-power-sources`` compares the section of each configuration with
what the script prints from its routed database (``build/flow/eco.odb`` for
A0, ``build/b0/eco.odb`` for B0). From run 22's ``eco.odb`` the script prints
the 70 points of each net that ``cluster_icache.toml`` lists. B0 has the same
straps, each ending at y = 130.959 um, so its section holds the same points.

Run 25 (runs/r25_b0_trial.rst) tried the B0 stages through the tree on
run 22's final database.

GDS and hand-off views
----------------------

The GDS is streamed by the platform's KLayout merge, as the last stage of
OpenROAD-flow-scripts does. The KLayout technology file finds the LEF files
relative to the DEF's folder, so ``eco.def`` is copied to the results folder
and streamed from there. The kit has no layout for ``fakeram_256x128``, so the
macros stay empty cells in ``eco.gds``.

The ``handoff`` target writes an abstract LEF, the extracted parasitics, a copy
of the functional SDC and one Liberty timing model for each corner in
``build/flow/handoff``. Each model is written in a session with only its own
corner loaded, since with both loaded the fast model takes the slow corner's
clock-to-output. The SDC copy has no ``set_driving_cell``, because
``write_timing_model`` would count the driving cell into every arc.

Flow
----

Synthesis runs in OpenROAD-flow-scripts. The later stages are the project's own
scripts, each reading the previous database and writing its own in
``build/flow``.

============  ==============================================  ==============================
Target        Scripts                                         Database
============  ==============================================  ==============================
synth         ORFS with ``flow/config.mk``                    ``results/1_synth.odb``
floorplan     ``floorplan.tcl``, ``pins.tcl``, ``taps.tcl``   ``floorplan.odb``
pdn           ``pdn.tcl``                                     ``pdn.odb``
global        ``global_place.tcl``                            ``global.odb``
place         ``place.tcl``, then ``report.tcl``              ``placed.odb``
scan          ``scan.tcl``, ``scan_trace.tcl``                ``scan.odb``, ``scan_chains.txt``
cts           ``cts.tcl``, ``clock_trunk.tcl``,               ``balanced.odb``, ``cts.odb``,
              ``clock_balance.tcl``, ``scan_restitch.tcl``,   ``scan_chains.txt``
              ``scan_hold.tcl``, ``clock_report.tcl``
groute        ``global_route.tcl``, ``scan_hold.tcl``         ``groute.odb``, ``groute.guide``
route         ``route.tcl``                                   ``final.odb``, ``final.def``,
                                                              ``final.v``
eco           ``eco.tcl``, ``eco_find.tcl``                   ``eco.odb``, ``eco.def``,
                                                              ``eco.v``
gds           ORFS's KLayout merge                            ``eco.gds``
handoff       ``handoff.tcl``, ``handoff_timing.tcl``         ``handoff/``
signoff-run   the flow to ``gds``, then ``signoff run``       ``build/signoff/full``
signoff       ``gds``, ``handoff``, ``signoff-run``,          all of the above
              ``checks``, ``check-floorplan``
flow-ci       ``report.tcl``, ``check_floorplan.tcl``         on ``global.odb``
============  ==============================================  ==============================

Each stage keeps a stamp with the hashes of its inputs and of the previous
stamp, so a stage runs again when the content of its inputs changes. The report
fails on an unconstrained endpoint, an SDC object that matches nothing, an
illegal placement or an unplaced macro, and a supply pin off its net or a grid
with unconnected shapes. ``scripts/check_floorplan.tcl`` holds the database and
the flow's settings to the floorplan and scan targets of this section.

Timing in the flow is checked at the slow corner in the functional mode, with
``scan_enable`` free, the scan flops and clock gates in place, 5% OCV (10% on
the data macros) and the setup uncertainty. The target after placement is a
worst slack of -47 ps or better. From the clock tree on, the slow and the fast
corner are loaded together, and the clock is propagated.

Trial placement runs
--------------------

Trial placement run 1 took the first complete RTL through synthesis, floorplan,
power grid and placement with ``NUM_CORES`` = 4.

=======================================  ======================================
Figure                                   Trial placement run 1
=======================================  ======================================
Cells after synthesis                    36,591 (13,416 flip-flops, 383 ICGs)
Cell area after synthesis                6,289.5 um2
Cell area with scan flops                7,495.8 um2
Expected cell area (x 1.10)              8,245.4 um2
Core                                     203.958 x 136.080 um (27,754.6 um2)
Die                                      208.278 x 140.400 um
Aspect                                   1.499
Free area                                16,518.8 um2
West column                              x 2.160 to 17.226 um (15.07 um)
Macro field                              x 17.226 to 191.086 um
East column                              x 191.086 to 206.118 um (15.03 um)
South band                               y 2.160 to 23.760 um (21.60 um)
Macro row                                y 23.760 to 107.760 um
North band                               y 107.760 to 138.240 um (30.48 um)
B0 strip                                 7.29 um (B0 north edge at y 130.950 um)
Utilisation after placement              47.3% (taps included)
Routing congestion at global placement   0.999 (weighted, placer's estimate)
Global route after placement             no overflow, 31.0% of resources used
=======================================  ======================================

Two clock gates of the fill unit (``u_refill_control_gate`` and
``u_refill_data_gate``) have their enable tied to 1. OpenSTA passes no clock
through an ICG whose enable is constant, so the refill register and everything
it drives (1,317 endpoints, among them the write data of every macro) were not
timed, and the flow report failed on them. The slack of the remaining paths
after placement is therefore not a figure for the design, and the run is kept
only for the floorplan figures above.

Layout runs
-----------

Runs are numbered as in the run records.

Run 3
~~~~~

Run 3 took the placed database of run 2 (the RTL before the fill unit's reset
change) through scan, clock tree and global routing, with four threads for
each stage.

=======================================  ======================================
Figure                                   Run 3
=======================================  ======================================
Scan chains                              8 x 1,677 flops, 1,677 inversions each
Clock buffers from the tree builder      2,299 (92 of them delay buffers)
Scan hold buffers                        6,403
Latency, slow corner                     mean 420.8 ps, 339.8 to 529.4 ps
Skew, slow / fast                        189.5 / 102.8 ps (target 40)
Port registers from the mean, slow       -47.8 to +28.7 ps (target 30)
Port registers from the mean, fast       -29.7 to +15.5 ps
Macro clocks from the mean, slow         -39.4 to +11.6 ps
Setup after the tree, slow               WNS -15.3 ps, TNS -29.7 ps
Hold after the tree, fast                WNS -2.2 ps, TNS -73.0 ps
Utilisation after the tree               73% (macros included)
=======================================  ======================================

The tree builder takes the 383 clock gates as the sinks of its top tree and
builds a subtree below each gate, and then adds delay buffers ahead of the
gates to balance the two levels. The balance was poor in this run. The latest
registers (``u_slice3.g_miss[3].line_q``, 529 ps) and the earliest
(the north tag entries of slice 3, 340 ps) lie behind different gates.
Clustering the gates by 8 within 40 um, tried on the same database, gave
194 ps. With that spread, thousands of scan links missed hold after the
tree. The bulk step mended them with 6,403 buffers, and the resizer then
mended the other 839 hold misses.

The four setup misses after the tree are the test enables of four clock gates
(``u_out_data_gate`` of slices 0 to 2, ``u_result_data_gate`` of slice 1),
timed from ``scan_enable`` against the gates' early clock. The flow SDC leaves
``scan_enable`` free; sign-off holds it at 0 in ``func`` and times these
paths at 10 ns in ``shift``.

Global routing of run 3 needed 29 rounds of rip-up to clear its
overflow and then finished with none, at 38.6% of the derated resources and
792,724 um of wire. On the global routes the timing collapsed, though. The
slow corner's worst setup slack went from -15 ps to -799 ps, the fast
corner's worst hold slack from -2 ps to -641 ps, and the registers' clock
arrivals spread over 789 ps. Single stages of the clock tree that took 25 to
40 ps on the placement estimate took 220 to 350 ps, which at M4 to M6
resistance means wires several hundred microns long. The worst clock stages
feed the tag arrays of slice 3, so the detours are taken to be in the slice
channels and the bands next to them, which carry the clock tree, the scan
links and their hold buffers besides the slice logic. This is not yet
confirmed from the routing guides.

==================================  ============  ============
Figure                              After tree    Global route
==================================  ============  ============
Setup WNS, slow                     -15.3 ps      -799.4 ps
Setup TNS, slow                     -29.7 ps      -449,622 ps
Hold WNS, fast                      -2.2 ps       -641.4 ps
Hold TNS, fast                      -73.0 ps      -165,472 ps
Skew, slow                          189.5 ps      788.7 ps
Skew, fast                          102.8 ps      688.7 ps
Port registers from the mean, slow  -47.8, +28.7  -121.0, +130.5
Overflow                            --            0
==================================  ============  ============

Detailed routing of run 3 was stopped in its first pass, about
20 minutes in, so the run has no routed database, GDS, hand-off views or
sign-off result. The stage times were as follows, with four threads each and
the machine shared with other jobs.

=================================  ==============
Stage                              Time
=================================  ==============
Scan                               1 min 8 s
Clock tree and repair              8 min 5 s
Global route, with pin access      12 min 2 s
Global route, without pin access   28 min 29 s
=================================  ==============

Run 4
~~~~~

Run 4 took the RTL with the fill unit's reset change through a new synthesis,
placement, scan and clock tree, and was stopped in global routing.

=======================================  ======================================
Figure                                   Run 4
=======================================  ======================================
Scan chains                              8 x 1,677 flops
Scan hold buffers                        4,456
Latency, slow corner                     mean 432.7 ps, 358.2 to 512.7 ps
Skew, slow / fast                        154.5 / 79.8 ps (target 40)
Port registers from the mean, slow       -68.9 to +21.3 ps (target 30)
Port registers from the mean, fast       -40.3 to +15.0 ps
Macro clocks from the mean, slow         -57.2 to +9.6 ps
Setup after the tree, slow               WNS -15.6 ps, TNS -31.2 ps
Hold after the tree, fast                WNS -2.1 ps, TNS -44.6 ps
=======================================  ======================================
