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
North          ``l2_req_*``, ``l2_fill_*``              M5, M7    from the west: request, then refill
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

Scan and clock gates
--------------------

Every flip-flop is synthesized as ``DFFHQN`` (``DFFHQx4`` is excluded) and
replaced by the ``SDFH`` of the same drive and flavour before global placement.
The scan enable of each scan flop is ``scan_enable``. Until the chains are
stitched, each scan input is tied to the flop's own output. The clock gates are
the RTL's own ``ICGx1`` instances, and the flow stops if the test enable of any
of them is not ``scan_enable``.

Flow
----

Synthesis runs in OpenROAD-flow-scripts. The later stages are the project's own
scripts, each reading the previous database and writing its own in
``build/flow``.

===========  =============================================  ==============================
Target       Scripts                                        Database
===========  =============================================  ==============================
synth        ORFS with ``flow/config.mk``                   ``results/1_synth.odb``
floorplan    ``floorplan.tcl``, ``pins.tcl``, ``taps.tcl``  ``floorplan.odb``
pdn          ``pdn.tcl``                                    ``pdn.odb``
global       ``global_place.tcl``                           ``global.odb``
place        ``place.tcl``, then ``report.tcl``             ``placed.odb``
flow-ci      ``report.tcl``, ``check_floorplan.tcl``        on ``global.odb``
===========  =============================================  ==============================

Each stage keeps a stamp with the hashes of its inputs and of the previous
stamp, so a stage runs again when the content of its inputs changes. The report
fails on an unconstrained endpoint, an SDC object that matches nothing, an
illegal placement or an unplaced macro, and a supply pin off its net or a grid
with unconnected shapes. ``scripts/check_floorplan.tcl`` holds the database and
the flow's settings to the floorplan and scan targets of this section.

Timing in the flow is checked at the slow corner in the functional mode, with
``scan_enable`` free, the scan flops and clock gates in place, 5% OCV (10% on
the data macros) and the setup uncertainty. The target after placement is a
worst slack of -47 ps or better.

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
