Run 2: trial placement
======================

Run 2 took RTL commit bdca97c through synthesis, floorplan, power grid, global
placement, repair and detailed placement (``make place``, 4 threads), with the
flow's own SDC (943 ps, ``scan_enable`` free, 5% OCV, 28 ps setup
uncertainty) at the slow corner and ideal clocks.

The floorplan stage sized the core from the synthesised area::

   floorplan: cells 7515.0 um2 (scan), expected 8266.5, macros 11235.8, core 204.120 x 136.080 um, b0 strip 7.29 um
   floorplan: slice pitch 43.470 um, channel 10.010 um, field 17.280 to 191.140 by 23.760 to 107.760 um

Global placement ended at WNS -4.87 ps. Repair fixed three endpoints, and the
placed report gave::

   timing: wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
       4.7  u_slice1   l2_req_ready -> u_slice1.waiting[2]$_SDFFE_PP0P_/D
      10.2  u_slice3   l2_req_ready -> u_slice3.waiting[0]$_SDFFE_PP0P_/D
      11.0  u_fill_unit l2_req_ready -> u_fill_unit.g_queue[3].occupied[2]$_SDFFE_PP0P_/D

Every one of the 25 worst paths starts at ``l2_req_ready``, the one input that
is not registered first. It drives the pop of the L2 request queue and,
through the pop, the counts of waiting requests in the four slices, with 400 ps
after the north input delay. The register-to-register paths, the tag lookup
included, have more slack than these.

A global route of the placed database found no overflow::

   Total          3057888        946132           30.94%             0 /  0 /  0

The floorplan check passed every target on the placed database: utilisation
47.4% of the macro-free core, aspect 1.500, macros in their orientations with
no overlap, pins on their edges and layers, response pins ordered by bit, and
all 13,416 flip-flops scan flip-flops.

================================  ===========
Figure                            Run 2
================================  ===========
cells after synthesis             36,863
core                              204.12 x 136.08 um
utilisation (macro-free core)     47.4%
WNS, placed, ideal clock          +4.7 ps
TNS                               0
global route overflow             0
================================  ===========

Not checked in this run: the clock tree, hold at the fast corner, the
shift mode (OpenSTA stops the clock at ICGs held by case analysis, so the flow
times shift paths only through the free ``scan_enable``), detailed routing,
DRC and IR drop. The margin on the ``l2_req_ready`` paths is small and must be
watched once the tree's latency is in.
