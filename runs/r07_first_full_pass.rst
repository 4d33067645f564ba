Run 7: make signoff from a clean checkout
=========================================

Run 7 is the first run of ``make signoff``, on a clean clone of commit
``821da90`` (RTL ``c97ea3d``, frozen) with an empty build folder and
``FLOW_CORES`` = 8. It stopped once: the hold repair on the global routes had
not converged after 750 iterations (below), so the stage was stopped, the
clone was brought to commit ``1b3f54d``, which caps that repair, and
``make signoff`` was started again in the same folder. The stamps of
synthesis to the clock tree were unchanged, so it resumed at global routing.

Synthesis, floorplan and placement
----------------------------------

The netlist and outline are those of the frozen RTL::

   floorplan: cells 7509.7 um2 (scan), expected 8260.7, macros 11235.8, core 204.066 x 136.080 um, b0 strip 7.29 um

Clock tree
----------

::

   clock core_clk slow: 13416 registers, mean latency 484.1 ps, 465.0 to 513.6 ps, skew 48.6 ps
   clock core_clk slow: 2212 port registers, -15.2 to +22.6 ps from the mean
   clock core_clk fast: 13416 registers, mean latency 280.5 ps, 267.9 to 298.2 ps, skew 30.2 ps
   clock core_clk fast: 2212 port registers, -12.5 to +13.5 ps from the mean
   cts: scan hold pass 0, 5741 buffers

The latest registers sit on one leaf of slice 0's output register,
``clkbuf_leaf_10_u_slice0.out_data_clk``, whose input is reached over a long
wire (214 ps of slew and 71 ps of wire delay at the fast corner, from a
``BUFx12`` with eleven loads). The balance can only delay early branches, so
this leaf sets the maximum at both corners. A repair of long clock wires
ahead of the balance would mend it and is not in the flow yet.

Global routing
--------------

No overflow on any layer (M6, the only horizontal layer over the macros, at
39.1% of its capacity). Setup was repaired on the global routes to +0.17 ps
(flow SDC). The hold repair then stopped improving at one scan input,
``u_slice0.out_data[235]$_DFF_P_/SI`` at -34.5 ps (-31.6 ps after the
restart, at ``u_slice1.out_data[164]``), while the total fell by well under
a picosecond an iteration. The capture clock of that input is the late leaf
above; its setup slack is +747 ps, so the limit is not setup. The cause in
the resizer was not found.
