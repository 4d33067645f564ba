Runs
====

Each row is a run that decided something. Slack is in picoseconds, for the
flow's SDC at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of
setup uncertainty, clocks ideal until the clock tree exists, and hold at the
fast corner. Area is the standard-cell area, macros excluded, from synthesis
for runs 1 and 2, after the tree for runs 3 and 6, after global routing for runs 7, 11, 13, 20, 23, 24 and 26, at the end of the tree stage for run 17, and after routing for runs 8, 12, 18, 21, 22, 27, 28, 29, 31, 36 and 37. A dash means that the
stage was not reached or the figure was not taken. Runs 5 and 6 are trials on
run 4's databases: run 5 is run 4's tree routed globally with the new layer
capacities (slack on the global routes before repair), and run 6 is the
balanced tree of commit ``e9f237e`` routed globally, with setup after the
repair on the global routes and hold before the hold repair. Run 7 is the
first ``make signoff`` from a clean checkout, with the figures of the end of
its global-route stage. It was stopped in detailed routing. Run 8 repeats it
from a clean checkout of a later commit, with the same figures through global
routing, and reaches a routed database: its row gives the sign-off figures of
that database (worst setup and hold over both modes and corners, the
markers of sign-off's router checker, and the cell area), before the hold
ECO. Run 9 is a tree stage alone on run 8's scan database, and run 10 a
``make signoff`` of the tree changes that were then taken back; run 10's row
gives slack on the global routes before repair, and it stopped with
congestion later in its global-route stage. Run 11 is the tree and
global-route stages of the scan restitch on run 8's scan database, with the
figures of the end of its global-route stage and the router's violations
after its first pass. Run 12 is ``make signoff`` on a clean clone, with the
sign-off figures of its routed database. Run 13 is run 12's commit from
global placement through global routing at a placement density of 0.50.
Runs 14 and 15 are the router's first pass alone on run 13's global routes
and on run 12's tree with higher capacity reductions on M2 and M3, with the
figures of the end of their global-route stages and the router's count after
its first pass. Run 16 is ``make signoff`` of run 12's flow on a clean clone,
stopped in its tree stage. Run 17 is the tree stage of the clock trunk on run
12's scan database, with the figures of the end of the stage. Run 18 is
``make signoff`` with the trunk, run once from a clean clone to its end, with
the sign-off figures of its routed database. Run 19 is three global
placements alone on run 12's power-grid database. Run 20 is run 18's tree
and global-route stages without the clock nets' double-spacing rule, with
the figures of the end of its global-route stage and the router's count
after its first pass. Run 21 is ``make signoff`` without the rule, resumed
three times at its hold ECO, with the sign-off figures of its routed
database after the ECO. Run 22 is ``make signoff`` of run 21's final flow,
run once from a clean clone to its end, with the same figures. Run 23 is the
flow with the slice fences through the global-route stage in a scratch
folder, with the figures of the end of its global-route stage (margins of
40 ps and 11 ps). Run 24 is ``make signoff`` of the fences from a clean
clone, stopped after its router's tenth pass, with the
figures of the end of its global-route stage and the router's count after
its last pass. Run 25 is the B0 stages through the tree on run 22's final
database, with the figures of the end of B0's tree stage. Run 26 is ``make signoff`` with the
fill data branches from a clean clone, stopped after its router's ninth
pass, with the figures of the end of its global-route stage. Run 27 adds
the tag branches and the read data inverters; its row gives the sign-off
figures of its routed database before the ECO (worst setup at SS and hold
at FF over both modes, sign-off's router checker, and sign-off's cell
area). Runs 28 and 29 are ``make signoff`` of the ECO's Vt round and local
routing in run 27's clone, going on from the ECO stage on run 27's routed
database; their rows give the sign-off figures of the ECO's result in the
same terms. Run 30 is B0 routed from run 27's A0, stopped after its router's
thirteenth pass, with the figures of the end of its global-route stage and
the router's count after its last pass. Run 31 is ``make signoff`` of the
routed round on the slew nets, going on from the ECO stage in run 27's clone
as runs 28 and 29, with the same figures as they. Run 32 is the fill data
branch grid from a clean clone, stopped in its route stage, with the figures
of the end of its global-route stage and the router's count after its
eighteenth pass. Runs 33 and 34 take supply via stacks out in the ECO, on run
27's routed database: run 33's row gives its routed round's router count,
and run 34 was cut off before its verdict. Run 36 is ``make signoff`` from a
clean clone, with the same figures as run 31. Run 37 is ``make signoff``
of the ECO's violation sessions from a clean clone, with the same figures.
Run 38 is B0's stages
through global routing with the tree balanced again, on a stand-in for A0's
final layout (run 37's tree-stage database), with the figures of the end of
its global-route stage. Run 39 is B0 from run 37's final A0 through its
global-route stage, with the figures of the end of that stage. Run 40 is
``make signoff`` of the ECO's keep-out sessions in run 37's clone and build
folder, whose stages through the route it reused, with the same figures as
run 37 but for the router's count. Run 41 is
a trial of B0's balance on global-route parasitics on run 39's tree-stage
database, with the figures of the end of its global-route stage. Run 43 is
``make signoff`` of A0 from a clean clone, run once to its end, with the
same figures as run 40. Run 44 is
B0's chain step on run 42's tree-stage database (B0 from run 40's A0,
through the tree stage), a trial and a stage that was stopped after the
balance; neither reached the stage's repairs. Run 45 is ``make b0-groute``
with chains shortened by buffers only, on the same database, with the
figures of the end of its global-route stage. Run 46 is ``make gds`` of A0
from a clean clone and ``make signoff-a0`` in it, with ``scan_enable``
timed in ``shift``; its flow figures equal run 43's. Run 47 is B0 from run
46's A0 through its global-route stage, with run 45's figures, and into the
router, which was stopped after its eleventh pass at 2,656 violations.

=====  =============  ===================  ======  =======  ======  ========  ======  ========  ==========================
Run    RTL commit     Stage reached        WNS     TNS      Hold    Overflow  DRC     Area um2  Record
=====  =============  ===================  ======  =======  ======  ========  ======  ========  ==========================
1      2f0688b        placement (failed)   --      --       --      0         --      6,518     r01_untimed_refill.rst
2      bdca97c        placement            +4.7    0        --      0         --      6,537     r02_trial_placement.rst
3      bdca97c        global route         -15.3   -29.7    -2.2    0         --      9,060     r05_trial_clock_tree.rst
4      c97ea3d        clock tree           -15.6   -31.2    -2.1    --        --      --        r05_trial_clock_tree.rst
5      c97ea3d        global route         -53.7   --       -48.4   41        --      --        r06_branch_balance.rst
6      c97ea3d        global route         +0.2    --       -17.3   0         --      9,108     r06_branch_balance.rst
7      c97ea3d        global route         -44.5   -131.0   -32.2   0         --      9,609     r07_first_full_pass.rst
8      c97ea3d        sign-off (routed)    -61.7   -2149    -23.9   0         3,705   9,465     r08_routed_signoff.rst
9      c97ea3d        clock tree           -13.1   -21.6    -4.3    --        --      --        r09_tree_trials.rst
10     c97ea3d        global route         -63.0   --       -44.0   failed    --      --        r09_tree_trials.rst
11     c97ea3d        detailed route       -5.9    -42.3    -9.3    0         29,182  8,654     r11_leaf_restitch.rst
12     c97ea3d        sign-off (routed)    -80.9   -1322    -9.9    0         3,665   8,512     r12_signoff_leaf_chains.rst
13     c97ea3d        global route         -18.4   -92.7    +0.0    0         --      8,746     r13_place_density.rst
14     c97ea3d        first router pass    -18.4   -92.7    +0.0    0         31,052  8,746     r14_router_trials.rst
15     c97ea3d        first router pass    -36.4   -167.6   +0.0    0         26,159  8,661     r14_router_trials.rst
16     c97ea3d        tree (stopped)       --      --       --      --        --      --        r16_clock_trunk.rst
17     c97ea3d        clock tree           -32.7   --       -3.8    --        --      8,681     r16_clock_trunk.rst
18     c97ea3d        sign-off (routed)    -35.3   -687.5   -9.8    0         5,504   8,623     r18_signoff_trunk.rst
19     c97ea3d        global placement     --      --       --      --        --      --        r19_slice_placement.rst
20     c97ea3d        first router pass    +0.0    0        -0.4    0         20,559  8,773     r20_clock_rule.rst
21     c97ea3d        sign-off (routed)    -52.7   -724.9   -3.0    0         0       8,637     r21_signoff_routed.rst
22     c97ea3d        sign-off (routed)    -55.0   -1942    -14.3   0         0       8,621     r22_signoff_uninterrupted.rst
23     c97ea3d        global route         -54.0   -1256    +3.2    0         --      9,808     r23_slice_fences.rst
24     c97ea3d        route (stopped)      -32.8   -180.1   +7.2    0         2,225    9,867     r24_signoff_fences.rst
25     c97ea3d        B0 clock tree        +0.1    --       -1.7    --        --      --        r25_b0_trial.rst
26     c97ea3d        route (stopped)      -9.1    -13.6    +7.0    0         5,633   9,687     r26_signoff_branches.rst
27     c97ea3d        sign-off (routed)    -8.4    -67.0    -5.9    0         20      9,398     r27_signoff_channels.rst
28     c97ea3d        sign-off (ECO)       +1.9    0        -1.7    0         27      9,404     r28_signoff_vt_eco.rst
29     c97ea3d        sign-off (ECO)       +4.6    0        +0.3    0         20      9,398     r29_signoff_vt_round.rst
30     c97ea3d        B0 route (stopped)   -26.7   -354.9   -9.8    0         6,324   --        r30_b0_route_trial.rst
31     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         20      9,399     r31_signoff_slew_round.rst
32     c97ea3d        route (stopped)      +2.7    --       +4.9    0         487     --        r32_fill_branch_grid.rst
33     c97ea3d        sign-off (ECO)       --      --       --      --        4       --        r33_signoff_supply_stacks.rst
34     c97ea3d        ECO (no verdict)     --      --       --      --        --      --        r33_signoff_supply_stacks.rst
36     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         6       9,399     r36_signoff_clean.rst
37     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         1       9,399     r37_signoff_violation_session.rst
38     c97ea3d        B0 global route      -15.7   -53.6    +5.8    0         --      --        r38_b0_tree_balance.rst
39     c97ea3d        B0 global route      -113.6  -5686.8  +0.5    0         --      --        r39_b0_from_run37.rst
40     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         0       9,399     r40_signoff_keepout.rst
41     c97ea3d        B0 global route      -24.9   -486.2   +6.3    0         --      --        r41_b0_balance_on_routes.rst
43     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         0       9,399     r43_signoff_clean.rst
44     c97ea3d        B0 groute (stopped)  --      --       --      0         --      --        r44_b0_chain_shortening.rst
45     c97ea3d        B0 global route      -13.6   -33.6    -0.2    0         --      --        r45_b0_chain_buffers.rst
46     c97ea3d        sign-off (ECO)       +5.1    0        +0.3    0         0       9,399     r46_signoff_scan_enable.rst
47     c97ea3d        B0 route (stopped)   -13.6   -33.6    -0.2    0         2,656   --        r47_b0_route_from_run46.rst
=====  =============  ===================  ======  =======  ======  ========  ======  ========  ==========================

Runs of the function checks:

=====  =============  ==================================================  ==========================
Run    RTL commit     Result                                              Record
=====  =============  ==================================================  ==========================
F1     2f0688b        bench passes on RTL, mutant baseline fails          r03_mutant_baseline.rst
F2     bdca97c        design, bench and mutants pass, five survivors      r03_mutant_baseline.rst
F3     4085f5c        new set, way and reset tests: reset run fails       r04_reset_fault.rst
F4     c97ea3d        all pass, coverage 100%, mutants 29/30 and 20/20    r04_reset_fault.rst
=====  =============  ==================================================  ==========================

The first synthesis and the choice of ``LINES_PER_SLICE`` are recorded in
r00_trial_synthesis.rst.
