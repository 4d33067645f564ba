Run 12: make signoff with the chains stitched by leaf
=====================================================

Run 12 is ``make signoff`` on a clean clone of commit ``07c72db`` (RTL
``c97ea3d``), which stitches the scan chains again by clock leaf after the
tree (run 11) and adds the resizer's hold repair on the global routes. It
was started with ``FLOW_CORES`` = 8 and resumed twice in the same clone:

1. The hold repair on the global routes, with a margin of 10 ps, found 968
   endpoints and then stuck at one scan enable pin at +2.7 ps for over 500
   iterations. make was stopped, the clone pulled to ``8306fb1`` (repair
   without margin), and ``make signoff FLOW_CORES=14`` went on from the
   global-route stage, the earlier stages' stamps being unchanged.
2. After the route stage had written ``final.odb``, make was stopped again
   and the clone pulled to ``9a91ae7``, whose hold ECO leaves its misses
   listed on a database with router violations (``8d4ff1b``) and whose
   ``signoff-run`` takes ``SIGNOFF_FLAGS`` (``8e59554``). ``make signoff
   FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran the ECO
   stage, the GDS, the hand-off views, ``signoff run`` and the project's
   checks.

Through the tree stage run 12 repeated run 11 exactly (12,651 scan inputs
moved, 722 bulk hold buffers). Times: synthesis to the tree 27 minutes on 8
threads, global routing 13 minutes and detailed routing 2 h 3 min on 14
threads (three passes of 37, 47 and 39 minutes, 27.7 GB at the peak), the ECO,
GDS and hand-off views 7 minutes, the sign-off run and the project's checks
about 22 minutes.

::

   scan_hold_groute: pass 0, 905 buffers
   [INFO RSZ-0046] Found 64 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 64 hold buffers.
   [INFO DRT-0199]   Number of violations = 28905.
   [INFO DRT-0199]   Number of violations = 6500.
   [INFO DRT-0199]   Number of violations = 5135.
   eco: 144 pins to mend, 8 short of room
   eco: 144 pins left unmended, since the routed database has 5135 router violations
   SIGNOFF FAIL cluster_icache (not signed off): 19 passed; failed: gatesim, power, ir, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Gatesim, power, IR and record failed only on their own pending rows
("nothing fails under the pending row ... remove the row"): every gate-level
run of the synthesised and the routed netlist passed, the workload's power
and both rails' drop were within their limits, and ``--record`` wrote
runs/signoff.csv. The rows were removed after the run. The same ``signoff
run`` repeated in the clone at ``f11bd49``, with the new rows and the
recorded file, on the same databases (19.5 minutes, 8 threads), gave the
same figures and::

   SIGNOFF OPEN cluster_icache (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================================  ==================  ==================
Figure                                                 Run 8               Run 12
=====================================================  ==================  ==================
Setup / hold at the end of the global-route stage      -44.5 / -32.2 ps    -0.1 / -1.4 ps
Skew at the end of the global-route stage, SS / FF     89.7 / 79.1 ps      63.1 / 40.7 ps
Router violations after passes 1, 2 and 3              30,116, 6,676,      28,905, 6,500,
                                                       5,195               5,135
Router markers (sign-off)                              3,705               3,665
LVS shorts                                             217                 256
DRC markers (deck)                                     139 in 8 rules      234 in 12 rules
Setup, func, SS (sign-off)                             -61.7 ps, 192 ends  -80.9 ps, 51 ends
Hold, func and shift, SS / TT / FF (sign-off)          -15.3 / -20.2 /     -0.4 / -3.9 /
                                                       -23.9 ps            -9.9 ps
Hold endpoints missed at FF                            195                 54
Clock pin slew at TT (sign-off)                        151.2 ps, 39 pins   96.3 ps, 19 pins
Liberty slew misses, SS / TT / FF                      104 / -- / 11       78 / 55 / 76
Gate-level runs, routed netlist                        0 of 12             12 of 12
Power, workload at TT                                  not run             81.9 mW
IR drop, VDD / VSS                                     not run             2.20 / 2.29%
Cell area (sign-off)                                   9,464.7 um2         8,512.4 um2
Cell area over the macro-free core                     57.2%               51.5%
=====================================================  ==================  ==================

Worst slack of run 12's sign-off by mode and corner (ns; setup, hold):

===========================  ===================  ===================  ===================
Mode                         SS                   TT                   FF
===========================  ===================  ===================  ===================
``func`` (0.943 ns)          -0.0809, -0.0004     +0.0991, -0.0039     +0.1398, -0.0099
``shift`` (10 ns)            +6.4868, -0.0004     +6.6006, -0.0039     +6.6618, -0.0099
===========================  ===================  ===================  ===================

The worst setup path runs from ``u_slice1.lookup_select[8]`` through an
``OA22x2`` of 185 ps into the ``ce_in`` of slice 1's west data macro. The
macro's clock pin is reached 56 ps ahead of the registers' mean (the balance
aims at 40 ps ahead) through a ``BUFx2`` of 77 ps, and the macro's setup
time is 50 ps. On the extracted routes the flow saw -80.9 ps against -0.1 ps
at the end of the global-route stage. The worst hold misses are the refill
data behind ``l2_fill_data`` at FF, which the ECO would have mended.

The project's checks on run 12's databases:

=================================  ===================================  =================
Figure                             Input                                Value
=================================  ===================================  =================
``xcheck_unknown_outputs``         RTL                                  0
``slvt_share_pct``                 synthesised netlist, placed          17.3, 11.0
``scan_chains_passing``            ``eco.odb``                          8
``scan_flops_in_order``            ``eco.odb``                          13,416
``clock_skew_ps_slow``, ``_fast``  ``eco.odb``, hand-off parasitics     93.5, 72.4 (missed)
``port_register_spread_ps_*``      ``eco.odb``, hand-off parasitics     35.0 (missed), 17.6
``utilisation_free_core_pct``      ``placed.odb``                       47.4
``core_aspect``                    ``placed.odb``                       1.500
=================================  ===================================  =================

The skew target stopped after the slow corner's miss, so the fast corner was
run by hand in the clone with the same command. The target now runs both.
The skew figure takes the macros' clock pins in, which the balance puts
about 40 ps ahead of the registers on purpose; over the registers alone the
flow reports 69.8 ps at SS and 54.0 ps at FF on the extracted routes.
