Run 45: B0's global-route stage with chains shortened by buffers
=================================================================

Run 45 is ``make b0-groute B0_FROM=/work/clean37/build/flow`` of commit
``42ad560`` in run 42's clone and build folder, at the pinned 4 threads,
beside run 43. The stamps hash their inputs' content, so only the
global-route stage ran: its input is run 42's tree-stage database, built
from run 40's final A0 database by ``make b0-cts`` of ``edb0ade`` (the
tree-stage figures of run 39: 43.0 / 44.2 ps of skew at SS / FF on
placement parasitics). It took about 78 minutes.

Cause
-----

Run 44 (runs/r44_b0_chain_shortening.rst) left the balance's latest branch
32.2 ps late when the chain step also moved chains' heads to earlier tree
nets, against 13.8 ps with one step ahead of the passes.

Fix
---

Commit ``42ad560``: the chain step removes buffers only, at the start of
each gate pass, as many as leave the branch nearest the target (a residue
either side of it), and moves no chain head.

=========================================  ==================  ==================  ==================
Figure                                     Run 39              Run 41 (trial)      Run 45
=========================================  ==================  ==================  ==================
Skew, SS / FF, first global routes         106.4 / 72.0 ps     106.4 / 72.0 ps     106.4 / 72.0 ps
Chain steps: late chains, buffers removed  --                  --                  3, 4; 6, 3; 3, 1
Gate passes: buffers added, branches       --                  362, 32, 0;         364, 30, 1;
from the target                                                -40.9 to +62.1,     -40.9 to +7.0,
                                                               -19.6 to +62.9,     -15.2 to +12.9,
                                                               -11.8 to +62.9 ps   -12.1 to +12.9 ps
Leaf passes: buffers added                 --                  16, 0               28, 0
Skew, SS / FF, after the balance           --                  79.2 / 62.6 ps      28.5 / 41.3 ps
Registers, SS, after the balance           --                  661.3 to 740.5 ps   659.7 to 688.2 ps
Macros from the mean, SS / FF, after the   --                  --                  -1.9 to +18.0 /
balance                                                                            +9.6 to +18.9 ps
Setup / hold after the balance             -259.2 / -53.7 ps   -245.2 / -37.0 ps   -184.6 / -11.5 ps
Setup (TNS) / hold (TNS), end of the       -113.6 (-5,686.8)   -24.9 (-486.2)      -13.6 (-33.6) /
stage                                      / +0.5 ps           / +6.3 ps           -0.2 (-0.2) ps
Skew, SS / FF, end of the stage            109.7 / 73.4 ps     82.2 / 63.8 ps      30.5 / 41.8 ps
Port registers from the mean, SS, end      -20.5 to +86.2 ps   -13.6 to +67.4 ps   -12.6 to +11.7 ps
Port registers from the mean, FF, end      --                  -29.5 to +34.3 ps   -28.9 to +12.9 ps
Hold buffers of the stage's hold repair    --                  --                  540
Global route overflow                      0                   0                   0
=========================================  ==================  ==================  ==================

Report lines at the end of the stage (flow SDC, global-route parasitics):

::

    worst slack max -13.57
    tns max -33.59
    worst slack min -0.21
    tns min -0.21
    clock core_clk slow: 13416 registers, mean latency 674.9 ps, 661.3 to 691.7 ps, skew 30.5 ps
    clock core_clk fast: 13416 registers, mean latency 393.2 ps, 364.3 to 406.0 ps, skew 41.8 ps

The worst setup path starts at the input ``l2_req_ready``, whose input
delay counts from the reference register
``u_fill_unit.g_queue[0].g_entry[0].entry_q[10]`` (clocked at 727.6 ps on
the path's late, derated arrival), and runs through the fill unit into
``u_slice3.waiting[2]``. The constraints choose that reference register
when they are read at the start of the stage, before any parasitics;
sign-off chooses it on the final parasitics. The worst hold path is
``u_fill_unit.fill_data[62]`` into the write data of
``u_slice1.u_ram_west.u_macro``, whose input hold is 50 ps, 0.2 ps short;
the hold ECO on the routed database mends such paths in A0.

Decision
--------

With no overflow, setup 13.6 ps short (TNS -33.6 ps) and hold 0.2 ps short,
B0 goes on to detailed routing from this database. That did not run in
this session: the router and the ECO take 12 threads each, and run 43's
ECO had them.

What was not checked
--------------------

- The skew over registers and macro clock pins at FF stays over 40 ps
  (the earliest register 28.7 ps before the mean, the latest macro 18.9 ps
  after it, after the balance). A script that read the saved global routes
  back (``read_guides``) could not estimate parasitics from them, so the
  earliest registers at FF were not named.
- Only the worst setup and hold paths were read, and the congestion of the
  lowered north band after the stage's repairs was read only as the router's
  overflow totals.
- The run's database comes from run 40's A0 in run 37's clone, not from an
  A0 built in the same checkout, and its scripts are those of ``42ad560``.
