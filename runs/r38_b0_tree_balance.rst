Run 38: B0's tree balanced again, through global routing
========================================================

Run 38 is ``make b0-groute`` at 4 threads in a clone of ``bf72f3f`` with
flow/clock_b0.tcl as committed after it (the balance step), in a build
folder of its own. ``B0_FROM`` was a folder standing in for A0's final
layout: run 37's tree-stage database (``cts.odb``) as ``eco.odb``, its
netlist written by ``write_verilog`` as ``eco.v``, and its scan chain file.
It is a trial: that netlist lacks what A0's global-route stage, route and
ECO add, so B0 was not built from A0's final netlist here.

Cause
-----

B0 keeps A0's clock tree and legalises it with the other cells into the
lower north band. Run 30 and a later trial on run 29's final A0 (whose
figures are only in the message of commit ``f53a74e``) ended the
global-route stage with 131.5 / 112.4 ps and 115.4 / 64.0 ps of skew over
registers (SS / FF), against A0's 67.1 / 47.8 ps: the tree was not balanced
again after its sinks moved.

Fix
---

The B0 tree stage runs A0's branch balance (flow/clock_balance.tcl) on the
legalised tree: delay chains ahead of early clock gates and macros, late
ones moved to an earlier net of the same tree, then the leaves. Both are
buffering and rewiring within one buffer tree, which the frozen check's
``logic`` rule allows (sizes and buffers may differ). A pin behind one of
A0's own delay chains is not moved (the two macros that the gate pass
would have moved stayed, and the log says so).

==========================================  ======================  ======================
Figure                                      A0 (run 37)             B0 (run 38)
==========================================  ======================  ======================
Skew, registers, SS / FF, end of the tree   34.5 / 40.0 ps          42.2 / 43.5 ps before
stage                                                               the balance, 32.4 /
                                                                    37.0 ps after
Balance buffers                             --                      177 + 3 at the gates,
                                                                    16 at the leaves
Skew, registers, SS / FF, after global      67.1 / 47.8 ps          69.1 / 48.9 ps
routing, before repair
Skew, registers, SS / FF, end of the        67.1 / 47.8 ps          69.1 / 45.4 ps
global-route stage
Macros from the mean, SS, end of stage      -6.7 to +27.7 ps        -1.6 to +23.6 ps
Global route wire length                    759,855 um              780,320 um
Global route overflow (final)               0                       0 (after 16 extra
                                                                    iterations, 8 min)
Setup / hold at the end of the stage        -1.76 / +8.05 ps        -15.7 / +5.8 ps
                                                                    (TNS -53.6 ps)
==========================================  ======================  ======================

B0's worst setup path at the end of the stage starts at the input port
``l2_req_ready``, one of the north pins that follow the lower edge, and ends
at ``u_slice3.waiting[2]``. The stage's 40 ps setup margin did not mend it.
The B0 design area reported at the end of the stage is 20,793 um2, 79% of
the core with macros.

What was not checked
--------------------

- B0 was not routed in this run, and no ECO or sign-off ran on it.
- The figures are on a stand-in for A0's final layout; a B0 build from A0's
  final netlist has not run with the balance step.
- The global router's 16 extra iterations show that the north band is
  nearly full at global routing; ``make b0-congestion`` was not run.
