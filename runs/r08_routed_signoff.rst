Run 8: make signoff from a clean checkout to a routed database and sign-off
===========================================================================

Run 8 is ``make signoff`` on a clean clone of commit ``c78e84f`` (RTL
``c97ea3d``, frozen) with an empty build folder and ``FLOW_CORES`` = 8,
started at 10:07. Synthesis to the end of the global-route stage took 36
minutes (synthesis 2, floorplan to placement 6, scan 1, tree 10, global route
18) and repeated run 7's figures exactly.

Detailed routing, uncapped
--------------------------

The router's pin access and first pass took 48 minutes on 8 threads (peak
22 GB) and left 30,116 violations:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    564      0    563      0     65      0     21      0
   EOL                  0    951      0    260      0    332      0     47      0     16      0      2
   Metal Spacing      265    646      0   2152      0   1435      0    401      0    108      0     13
   Recheck             37   4411      0   3034      0    825      0    219      0    109      0     24
   Short                0   2348    158   1032     27   1075     50    357     12    178      3      3
   eolKeepOut           0   5352      0   1018      0   1651      0    279      0     66      0      6

The second pass reached 30% in 21 minutes with 23,160 violations, about 70
minutes a pass. With the router's default of up to 64 passes the stage could
not end in the session, so it was stopped at 12:04.

Cause: cell density. The standard cells of the global-route database, in
tiles of 10 x 10 um (``*`` a tile that touches a macro, digits the cell area
in tenths of the tile, north up)::

   234445444444454420000
   787798777777789985 00
   787757667666557875 43
   6##################41
   6##################43
   6##################53
   6##################52
   5##################63
   6##################82
   6##################53
   3##################53
   2##################72
   478767888987667732452
   15676877877776771 000

The macro row fills the middle, and the logic lies in the north and south
bands and the east column, where 51 of 220 tiles are over 70% full and four
over 90%, against 58.1% over the whole macro-free core. About 13,000 of the
62,302 instances are scan-link hold buffers (5,741 after the tree, 7,243 on
the global routes), one for nearly every one of the 13,408 links. In run 8's
balanced tree database 4,637 scan inputs missed hold at the fast corner, by
up to 65 ps and 3,200 of them by 10 ps or less, although only 130 links had a
capture clock more than 13 ps later than their launch clock (a scan flop's
clock-to-QN of about 29 ps covers its SI hold time of 8.3 ps and the 8 ps
hold uncertainty up to that skew). 11,542 of the links join flops on
different leaf nets (1,726 leaves), so the 5% derates of both clock paths
below the point where they part, a few hundred picoseconds long, come on top
of the skew. One such path was read in full (the 2,001st of the misses, at
-10.5 ps): its launch and capture clocks arrive 260.5 and 299.5 ps after the
edge with the derates, about 11 ps apart without them, and the common-path
credit gives back 12.3 ps. The other paths were not read.
Re-stitching the chains after the tree so that most links stay within one
leaf would remove most of these buffers. It is not done yet.

Resumed with a capped router
----------------------------

Commits ``d87b4eb`` to ``17ac3f0`` cap the router in the route stage
(``-droute_end_iter 2``, which turned out to run three passes) and at one pass
in the new hold ECO stage, take back the tree changes of runs 9
and 10 (runs/r09_tree_trials.rst), so that the stamps of synthesis to global
routing stay those of run 8, and add the ECO stage. The clone was brought to
``c7bf846`` and ``make signoff FLOW_CORES=14`` started again at 12:05: the
stamps of synthesis to the global-route stage were unchanged, so it resumed
at detailed routing on 14 threads. While the router ran, the clone was
brought to ``8137f68`` and then ``17ac3f0``, whose ECO stage finds the misses
in a session of its own and runs one router pass. make was stopped with the
router left running, and started again once the router had written
``final.odb``, so that the route stage stood as done and the ECO stage ran
with the scripts of ``17ac3f0``.

Detailed routing on 14 threads took 2 hours 2 minutes (peak 28 GB).
``-droute_end_iter 2`` includes its last pass, so the router ran three passes
where the script's comment says two:

======  ==========  ================
Pass    Violations  Time on 14 threads
======  ==========  ================
first   30,116      35.6 min
second  6,676       46.9 min
third   5,195       39.1 min
======  ==========  ================

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    135      0     93      0     22      0      5      0
   EOL                  0    177      0     69      0     95      0     17      0      6      0      1
   Metal Spacing       85    159      0    781      0    299      0     84      0     18      0      2
   Recheck              9    398      0    297      0     49      0      3      0      0      0      0
   Short                0    218     10    237      4    185      4     23      0     29      0      0
   eolKeepOut           0    810      0    279      0    474      0     81      0     33      0      3

Wire length 579,367 um, 661,402 vias. No antenna violation (the kit has no
antenna rules). 202,961 filler cells. The scan chains traced again to eight of
1,677 flops. The first pass gave the same count on 8 and on 14 threads.

On the extracted routes (OpenRCX, flow SDC with ``scan_enable`` free, both
corners loaded), the ECO's first session read a worst setup slack of
-61.7 ps (TNS -1,731 ps) and a worst hold slack of -39.2 ps (TNS -4,241 ps).
It found 601 data pins to mend, 157 of them with less setup room than their
hold miss needs; the worst, the data inputs of the fill unit's refill register
(``u_fill_unit.fill_data[*]``, from ``l2_fill_data``), miss hold by up to
39 ps with setup room for one buffer or none.

Sign-off of the routed database
-------------------------------

``make signoff`` reaches ``signoff run`` only after the ECO, the GDS and the
hand-off views, so the routed database itself was signed off beside it: its
``final.odb`` linked as ``eco.odb`` and its ``final.def`` streamed by the same
KLayout merge into ``eco.gds`` in a folder of their own, then, from the
clone at ``17ac3f0``, ``signoff run signoff/cluster_icache.toml -D
flow=FOLDER -j 4``, from 14:12 to 14:56. The last lines::

   figures: bench_fetches_per_kcycle=4000 bench_latency_cycles=6 synth_cells=36845 die_area_um2=29257 core_area_um2=27769 cell_area_um2=9464.7 wire_length_um=5.7937e+05 period_ns=0.943 setup_slack_ns=-0.061737 hold_slack_ns=-0.023872 timed_endpoints=58856 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cluster_icache (not signed off): 18 passed; failed: gatesim, structure, routing, power, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The misses, each now a row of signoff/pending:

- routing: 3,705 markers of sign-off's own checker in 33 rules and layers
  (the router's last count was 5,195); lvs: 217 shorts among them; drc: 139
  markers of 8 rules that stock blocks don't break, in 63 of 315 windows.
- slack: setup -61.7 ps at SS in ``func`` (192 of 28,318 endpoints, -2.149 ns
  in all), from ``u_slice1.lookup_select[8]`` to the west data macro's
  ``ce_in``; hold -15.3 / -20.2 / -23.9 ps at SS / TT / FF in both modes (6 /
  82 / 195 endpoints), worst from ``l2_fill_data[255]`` to
  ``u_fill_unit.fill_data[255]``. ``shift`` setup is met at every corner.
- clocks: register clock pins up to 151.2 ps of slew at TT against 60 ps (39
  of 13,416 pins, worst ``u_slice2.result_warp[4]``). The registers at ports
  lie within the bound about the mean at every corner (port skew figure
  25.8 ps); the registers' skew is 92.6 ps.
- electrical: 104 pins over the Liberty slew limit of 320 ps at SS (worst an
  SI pin of ``u_slice2.out_data[249]``, 359 ps), 11 at FF.
- gatesim: 0 of 12 runs on the routed netlist, 12 of 12 on the synthesised
  one; power and IR: not measured, since the workload failed. Every failing
  run stopped on the bench's check that ``scan_out`` is zero, which holds only
  before the chains are stitched. The check was taken out (``f0ac775``).
- structure: 20 unread inputs, the fetch address bits 4 to 0 that the
  specification ignores; listed under ``[[allow]]`` since, and a run of
  structure alone on the same database then passed (7 of 7 items).
- record: runs/signoff.csv has no row yet.

Passed: lock, design, bench, coverage, mutants (29 of 30 and 20 of 20, with
the known survivor in rtl/fill_unit.sv), size, equiv (with ``scan_enable``
= 0), rtl (32 of 42,336 compare points, the macros' ``ce_in``, on 20,000
random cycles), crossings, placement, macros, grid, corners, parasitics,
sdc, constrained, exceptions, goals.

Hold ECO
--------

The ECO stage of ``17ac3f0`` ran on ``final.odb``: 601 pins to mend, 157 of
them short of setup room, 852 buffers. Its one router pass took 35.6 minutes
on 14 threads and ended with 8,181 violations, against the 5,195 it started
from: on a database with violations the router's first pass works the whole
die again. Its report session read (flow SDC, extracted routes) setup
-70.0 ps (TNS -2,323 ps) and hold -35.4 ps (TNS -1,524 ps), against -61.7 ps
and -39.2 ps before. The ECO database was streamed and its hand-off views
were being written when make was stopped at 14:58, to leave the session's
cores to the sign-off run above and the CI run. ``make signoff`` has
therefore not run to its end: its ``signoff run``, the project's checks and
the floorplan check on the ECO database did not run.
