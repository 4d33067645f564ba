Runs 9 and 10: leaf chains, macro drivers and split leaves
==========================================================

Run 8's tree database (commit ``c78e84f``, the tree of run 7) was read for the
clock slew at every register and macro clock pin with placement parasitics.
At the slow corner 51 pins were over 60 ps, the sign-off limit for ASAP7 at
the typical corner: the eight macros at 118 to 120 ps, each behind the
``BUFx2`` that ended its delay chain, and register groups at 68 to 80 ps
behind a leaf chain's last ``BUFx2``. One leaf net of the tree builder
(``clknet_3_3__leaf_u_slice2.result_data_clk``, five registers, 113 um of
half perimeter) had 71 ps at the slow and 63 ps at the fast corner behind a
``BUFx12``, from its wire alone.

Commit ``647c706`` changed the balance (flow/clock_balance.tcl of that
commit):

- a leaf's chain goes ahead of the tree buffer that drives it, where that
  buffer drives only the leaf's registers, so that they keep its slew;
  otherwise the chain ends in a ``BUFx4``, or a ``BUFx8`` for more than eight
  registers;
- a macro's chain ends in a ``BUFx8`` (the macro's clock pin takes 25 fF);
- chains grow at their head, so the pin-side buffer stays;
- leaf nets whose registers span more than 50 um (60 um in run 9) are split
  between the driver and a copy of it placed at the far half's centre;
- the leaf buffer delay starts at 28 ps, measured in run 9's first start.

Run 9 is the tree stage alone on run 8's scan database, 6 threads, in a
scratch folder, started four times for faults in the new code (a net looked
up by its escaped name, buffer names that the tool renames, an
inconsistent-parasitics stop after ``repair_clock_nets``, which only repairs
the wire from the clock port to the root and was dropped).

Run 10 is ``make signoff`` on a clean clone of ``647c706``, ``FLOW_CORES`` = 8.

=====================================================  ==============  ==============  ==============
Figure (flow estimate, placement parasitics)           Run 8           Run 9           Run 10
=====================================================  ==============  ==============  ==============
Clock pins over 60 ps of slew, SS                      51              3               --
Worst clock pin slew, SS                               120.3 ps        66.4 ps         --
Long leaves split                                      --              2               6
Skew right after the balance, SS / FF                  --              40.6 / 28.8 ps  40.8 / 28.8 ps
Skew at the end of the tree stage, SS / FF             48.6 / 30.2 ps  48.8 / 30.9 ps  48.8 / 30.9 ps
Port registers at the end of the stage, SS             -15.2..+22.6    -13.6..+19.6    -13.5..+19.6
Setup / hold at the end of the tree stage              -17.1 / -3.7    -13.1 / -4.3    -13.1 / -4.3
Skew on the global routes before repair, SS / FF       73.7 / 58.9 ps  --              101.8 / 88.8 ps
Port registers on the global routes, SS                -22.2..+48.8    --              -16.1..+50.7
Setup / hold on the global routes before repair        -115.9 / -38.0  --              -63.0 / -44.0
=====================================================  ==============  ==============  ==============

The macros came out 10 to 31 ps ahead of the mean at the slow corner in run 9
(target 40 ps ahead), against 44 ps ahead for slice 3's in run 8.

On run 10's global routes the latest registers were slice 1's output register
(``u_slice1.out_data``) at 576 ps against a mean of 500 ps. Its path, read
on a global route of run 10's tree database in a scratch session, passes
``clkbuf_2_3_0_u_slice1.out_data_clk`` (a ``BUFx12`` with 12 loads and
40.7 fF) and then ``clkbuf_leaf_23_u_slice1.out_data_clk`` 113.8 ps later,
wire included. The level-2 nets of the tree builder's subtrees are as long
as the leaves were, and the balance, which runs on placement parasitics,
does not see it.

Run 10's global-route stage then inserted 6,896 scan-link buffers, and the
incremental global route after them stopped with congestion (GRT-0116). The
run ended there.

Decision: the changes were taken back (commit ``d87b4eb``) so that run 8 could
resume at detailed routing with the tree it had. The slew fix stays open, and
the next attempt has to balance the tree on global-route parasitics and
shorten the subtrees' level-2 nets as well.
