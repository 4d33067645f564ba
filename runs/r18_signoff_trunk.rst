Run 18: make signoff with the clock trunk
=========================================

Run 18 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``6a6a31a`` (RTL
``c97ea3d``), the first commit with the clock trunk (runs 16 and 17). It ran
once from the start to its end, with no stop and no resumption, in 3 h 45
min: synthesis to the end of the tree 23 minutes, global routing 13 minutes,
detailed routing 2 h 42 min (three passes of 45, 64 and 51 minutes, 26.2 GB
at the peak), the ECO, GDS and hand-off views 8.5 minutes, ``signoff run``
17 minutes on 8 threads, and the project's checks 2 minutes. Its tree stage
repeated run 17's balance to the picosecond, and ended with -32.5 / -3.7 ps
of setup and hold against run 17's -32.7 / -3.8 ps, since run 17's trunk
stayed fixed to the end of the stage.

::

   clock trunk: column 0 at x 9.7 um, 25 sinks
   clock trunk: column 5 at x 198.7 um, 0 sinks
   clock balance: gates pass 0, target 570.5 ps, buffer 17.0 ps, branches -167.8 to +17.3 ps, 887 buffers added, 2 moved
   clock core_clk slow: 13416 registers, mean latency 564.6 ps, 542.9 to 589.0 ps, skew 46.1 ps
   clock core_clk slow: 13416 registers, mean latency 583.2 ps, 560.4 to 625.3 ps, skew 64.9 ps
   [INFO DRT-0199]   Number of violations = 32014.
   [INFO DRT-0199]   Number of violations = 7402.
   [INFO DRT-0199]   Number of violations = 6351.
   eco: 46 pins left unmended, since the routed database has 6351 router violations
   SIGNOFF FAIL cluster_icache (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second clock line is the end of the global-route stage.

The netlist fault
-----------------

The trunk gave each net the name of the buffer that drives it
(``clock_trunk_west``, ``clock_trunk_east`` and ``clock_branch_0`` to
``clock_branch_4``). OpenROAD keeps nets and instances apart, but the
written netlist then declares seven names twice in one module, and every
Verilog reader refused it: yosys in sign-off's rtl, structure, crossings,
equivalence, power and IR checks and in the gate-level build of the routed
netlist ("Cannot add cell `\clock_branch_0' because a signal with the same
name was already created"), and Icarus in the project's scan shift check.
Sign-off's parasitics check found the same seven nets without parasitics.
None of these is a failure of the design; none of them was measured either.
Commit ``2117a90`` names the nets ``clock_trunk_net``,
``clock_trunk_west_net``, ``clock_trunk_east_net`` and
``clock_branch_net_N``, and the trunk now stops with an error when a net
would take a name already in use (seen to stop on a net named after an
instance on run 12's scan database). The tree stage of that commit was run
on run 18's scan database in a scratch folder, and yosys read the netlist
written from its database (``write_verilog``, then ``read_verilog``) without
error; the same netlist with ``clock_trunk_west_net`` renamed to
``clock_trunk_west`` was refused with the error above. That commit has not
been run through ``make signoff``.

Figures
-------

=====================================================  ==================  ==================
Figure                                                 Run 12              Run 18
=====================================================  ==================  ==================
Setup / hold at the end of the global-route stage      -0.1 / -1.4 ps      -25.2 / -1.2 ps
Skew at the end of the global-route stage, SS / FF     63.1 / 40.7 ps      64.9 / 61.2 ps
Router violations after passes 1, 2 and 3              28,905, 6,500,      32,014, 7,402,
                                                       5,135               6,351
Router markers (sign-off)                              3,665 in 36 rules   5,504 in 35 rules
LVS shorts                                             256                 224
DRC markers (deck)                                     234 in 12 rules     224 in 11 rules
Setup, func, SS (sign-off)                             -80.9 ps, 51 ends   -35.3 ps, 67 ends
Hold, func and shift, SS / TT / FF (sign-off)          -0.4 / -3.9 /       +3.4 / -2.1 /
                                                       -9.9 ps             -9.8 ps
Hold endpoints missed at FF                            54                  61
Clock pin slew at TT (sign-off)                        96.3 ps, 19 pins    100.3 ps, 12 pins
Liberty slew misses, SS / TT / FF                      78 / 55 / 76        72 / 41 / 77
Skew over registers and macros, SS / FF (project)      93.5 / 72.4 ps      79.9 / 58.2 ps
Port registers from the mean, SS / FF (project)        35.0 / 17.6 ps      26.2 / 21.7 ps
Hold ECO pins found on the extracted routes            144                 46
Cell area (sign-off)                                   8,512.4 um2         8,623.3 um2
Cell area over the macro-free core                     51.5%               52.2%
=====================================================  ==================  ==================

The setup of -25.2 ps at the end of the global-route stage is
``scan_enable`` into a clock gate's test enable, a path that only the flow
SDC has (``scan_enable`` is free there and tied in the sign-off modes).

Worst slack of run 18's sign-off by mode and corner (ns; setup, hold):

===========================  ===================  ===================  ===================
Mode                         SS                   TT                   FF
===========================  ===================  ===================  ===================
``func`` (0.943 ns)          -0.0353, +0.0034     +0.0975, -0.0021     +0.1389, -0.0098
``shift`` (10 ns)            +6.4640, +0.0034     +6.5848, -0.0021     +6.6558, -0.0098
===========================  ===================  ===================  ===================

The worst setup path starts at ``u_slice3.lookup_select[0]``, whose clock
gate stands in slice 0's column, and ends at the ``ce_in`` of slice 3's east
macro, across the die; the macro's clock pin is reached 101 ps before the
launching register's, the last 77 ps through a ``BUFx2`` that drives the
pin's 25 fF. The worst hold path is ``u_slice2.result_warp[0]`` to
``u_slice2.out_warp[0]`` through one ``NOR2``, captured 56 ps after launch;
four of the five worst hold paths end at the fill unit's data register
behind ``l2_fill_data``.

The router's count after its first pass rose from 28,905 to 32,014 with
the trunk. Run 20 then routed run 18's tree again without the tree
builder's double-spacing rule on the upper clock nets.
