# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages. Lines are mapped to slices statically by address, as in
the static NUCA mapping of "Energy behaviour of NUCA caches in CMPs" (Bardine
et al.), section II. The block goes to sign-off as A0, and as B0, A0's final
netlist in an outline 27 rows lower at the north edge.

![cluster_icache A0, run 40 final database, cells by unit](runs/placement_units.png)

The picture is run 40's final A0 database, with every standard cell coloured
by its unit (`make pictures`, scripts/picture.sh); it is the same picture as
run 37's, since run 40's ECO moved no cell. The eight macros stand
in their row across the middle. Each slice's own logic fills the channel
between its two macros, and its north and south tag arrays the bands above
and below its column; the fetch queues and the request crossbar fill the
west column, the return crossbar the east column, and the fill unit a strip
along the north edge. Grey cells are buffers that the flow added (clock
tree, repair, hold, port and branch buffers) and the block's 14 top-level
cells. runs/clock_tree.png shows the same run's routed clock wires by
layer, and runs/layout.png its routed layout.

## Status

Every figure below names its run (runs/runs.rst, one record per run in
runs/). The A0 sign-off figures come from run 46: `make gds` of commit
`7c98d88` (RTL `c97ea3d`) in a fresh clone with an empty build folder, then
`make signoff-a0 SIGNOFF_FLAGS=--record` in the same clone at `8203302`,
whose commits since `7c98d88` change no file that a flow stage reads
(runs/r46_signoff_scan_enable.rst). Its flow figures, from the end of the
global-route stage to the ECO's last session, equal run 43's
(runs/r43_signoff_clean.rst, `make signoff` of `edb0ade` from a clean clone)
and run 40's, which earlier rows of this file name; run 43's databases were
not kept on this machine, so the databases were not compared byte for byte.
The commits after `8203302` change documents, runs/ and the run numbers in signoff/pending only.

**A0: SIGNOFF PASS** (run 46). 29 checks passed (frozen, antenna, levels,
faults and record had nothing to judge): routing with 0 violations, LVS,
DRC, grid, IR drop, electrical, slack, clocks, equiv, rtl, gatesim, mutants,
rebuilt and goals among them. The shift mode now times `scan_enable` like
every other input, with the 3 ns shift budget, to its 13,416 scan enables
and 382 clock gate test enables; its worst setup slack is 6.102 ns at SS,
which asks for 900 ps between a change of `scan_enable` and the next clock
edge (doc/integration.rst, Scan). The project's SLVT, scan-shift and skew
checks read the final database: SLVT is 20.2% of its 58,324 cells. The
project's checks pass except the skew target (47.2 / 45.5 ps against 40 ps
at SS / FF), which three attempts have missed and which stands in
signoff/pending with its best figure. `make signoff-a0` ended with exit
status 2, since the skew check fails.

**B0: not signed off.** No B0 database has been built from A0's final
netlist to its end. Run 39 (runs/r39_b0_from_run37.rst) built B0 from run
37's final A0 through its global-route stage: at the end of its tree stage
the skew was 43.0 / 44.2 ps, and A0's scan order was kept, but on the
first global routes it was 106.4 / 72.0 ps, and at the stage's end 109.7 /
73.4 ps with setup -113.6 ps. Run 41 (runs/r41_b0_balance_on_routes.rst)
found the late registers: 144 under six tag and fill queue entry gates in
the lowered north band came 20 to 80 ps later on the global routes than on
the placement estimate, and 297 ungated ones 13 to 33 ps later. Its trial
of the tree balance on global-route parasitics in B0's global-route stage
took the skew to 79.2 / 62.6 ps with 410 buffers, and the stage ended at
82.2 / 63.8 ps with setup -24.9 ps and hold +6.3 ps (run 39: 109.7 / 73.4
ps, -113.6 ps), but its latest branch stayed 62 ps after the balance's
target, among clock pins behind delay chains, which the balance does not
move. Such chains are now shortened: at each gate pass, a late branch behind
a delay chain loses buffers from the chain's head (runs 44 and 45,
runs/r45_b0_chain_buffers.rst). Run 45 (`make b0-groute` of `42ad560` on
run 42's tree-stage database, B0 from run 40's A0) came out of the balance
at 28.5 / 41.3 ps and ended its global-route stage at 30.5 / 41.8 ps of
skew over registers, setup -13.6 ps (TNS -33.6 ps), hold -0.2 ps and no
overflow. B0's route, ECO, views and sign-off, and the release, are open. Run 47
(runs/r47_b0_route_from_run46.rst) built B0 from run 46's final A0: its
global-route stage gave run 45's figures again, and its router, at 63.4%
of the free core, still had 2,656 violations after eleven passes (A0: 445)
and was stopped.

Closed: the specification, the interface specification and the design
review table (doc/), the protocol model check (`make model`), the reference
model and the testbench, the full RTL at `LINES_PER_SLICE` = 64 (frozen at
`c97ea3d`), the constraints of both modes, scan stitching by clock leaf,
the clock trunk with a branch up each column, every unit held to its place
by a placement fence, a flow that repeats at its pinned thread counts
(runs 36, 37 and 40 repeated run 27's figures through the route stage, and
run 40 every ECO session of run 37, and run 46 run 43's figures from a
clean clone; run 24 compared databases byte for byte through the tree
stage), global routing without overflow, the ECO on
extracted parasitics (supply via stacks, Vt round, routed rounds,
violation and keep-out sessions), A0's sign-off at SIGNOFF PASS (routing,
setup, hold, slew, capacitance, port register spread, LVS, DRC, IR drop),
the project's four-state, SLVT, scan-shift and floorplan checks (SLVT,
scan shift and skew on the final database), the timing of `scan_enable` in
shift mode with its settle time, the
pictures, the B0 scripts with the pin comparison, the hand-off targets of
both revisions, A0's committed views and the integration notes
(doc/integration.rst).

Open: the project's skew target on A0 (a listed miss after three
attempts); B0's database, views and sign-off; the release. The items, by
class, are under Open items.

## Targets and results

This is a flat block, so flat timing is its sign-off timing. Flow figures
are the flow's own, with the flow SDC and estimated or extracted
parasitics; sign-off figures are `signoff run`'s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | 46 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | 46 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | 22, 29 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 with one more proved equivalent, 20 of 20 (27, 46); 100% and 100% (29); 29 of 30 and 20 of 20 (43) | 27, 29, 43, 46 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 46 |
| Cells after synthesis | about 50,000 planned, at most 74,000 | 45,910 | 37 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 24, 27 |
| Slice cells in their own column after global placement | the plan's columns and bands | 100% for every slice | 23, 27 |
| Utilisation of the macro-free core | 50% | 51.9% placed (project check), 56.8% after routing (sign-off cell area 9,398.8 um2) | 46 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 22 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um), sign-off goal passed | 40 |
| SLVT share, final database (project check) | <= 32% of cells | 20.2% of 58,324 standard cells (11,807 SLVT); 25.1% synthesised, 23.0% placed | 46 |
| Scan chains, balanced, shift simulation on the final database | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in chain order | 46 |
| Clock skew over registers, SS and FF, flow estimate after the tree | 40 ps | 34.5 ps, 40.0 ps | 37 |
| Clock skew over registers, end of the global-route stage, SS and FF | 40 ps | 67.1 ps, 47.8 ps (missed) | 37 |
| Clock skew over registers and macro clock pins, final database, SS and FF (project check) | 40 ps | 47.2 ps, 45.5 ps (missed) | 46 |
| Port registers about the mean arrival, final database, SS and FF (project check) | within 30 ps | 21.1 ps, 28.7 ps | 46 |
| Global route overflow | 0 | 0 | 37 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -1.76 ps, +8.05 ps | 37 |
| Detailed routing violations | 0 | 20 after the route stage's twentieth pass; 6 after the ECO's supply step; 1 after its violation sessions; 0 after its keep-out sessions and at sign-off | 40 |
| Setup, `func`, sign-off, routed, SS | >= 0 | +5.1 ps | 46 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | +4.5 / +4.8 / +0.3 ps | 46 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.102 ns, from `scan_enable` | 46 |
| `scan_enable` in `shift`: settle time before the next clock edge, SS / FF | -- (no requirement; the integration notes ask for 900 ps) | 897.6 ps from sign-off's slack; 892.3 / 549.1 ps, hold +48.6 / +23.1 ps on the hand-off parasitics (`make scan-enable`) | 46 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 41.2 ps | 46 |
| Port registers about the mean arrival (sign-off), every corner | within 47.15 ps (`func`), 0.5 ns (`shift`) | `func`: 21.1 / 22.8 / 28.7 ps at SS / TT / FF; `shift`, all 13,416 registers through `scan_enable`: 29.9 ps at SS | 46 |
| Liberty slew and capacitance limits (sign-off), every corner | 0 pins over | 0 at every corner (worst slew 319.5 ps at SS, worst capacitance 19.3 fF of 23.04 fF) | 46 |
| LVS (traced metal to cell pins) | clean | clean (metal traced to cell pins; the kit has no LVS deck) | 46 |
| DRC (the flow's KLayout deck) | clean | 0 judged markers; the deck ran on 63 of the die's 315 windows, and 36,075 markers in 14 rules that stock blocks break too are not judged | 46 |
| Logic equivalence, synthesised to routed netlist | proved | proved (1,102 outputs, 13,416 registers, 1,112 macro inputs; `scan_enable` = 0) | 46 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 24 of 24 | 46 |
| Power, workload at TT | -- | 82.3 mW (macros by their Liberty view: an estimate) | 46 |
| Static IR drop, VDD and VSS | <= 3% per rail | 1.77%, 1.86% | 46 |
| B0 outline | A0's core width, north edge 27 rows lower | 204.066 x 128.790 um core, 208.386 x 133.110 um die | 38 |
| B0 skew over registers, end of the global-route stage, SS and FF | 40 ps | 69.1 ps, 45.4 ps on a stand-in for A0 (missed) | 38 |
| B0 skew over registers after global routing, before repair, SS and FF | 40 ps | 106.4 ps, 72.0 ps from A0's final netlist (missed; 69.1, 48.9 ps on the stand-in) | 39 |
| B0 skew over registers, end of the global-route stage, SS and FF | 40 ps | 109.7 ps, 73.4 ps from A0's final netlist, with setup -113.6 ps (missed) | 39 |
| B0 skew over registers after a balance on the first global routes (trial), SS and FF | 40 ps | 79.2 ps, 62.6 ps with 410 buffers; 82.2 ps, 63.8 ps at the stage's end, setup -24.9 ps (missed) | 41 |
| B0 skew over registers after the balance with late delay chains shortened, SS and FF | 40 ps | 28.5 ps, 41.3 ps (FF missed) | 45 |
| B0 setup and hold at the end of the global-route stage, flow SDC | >= 0 | -13.6 ps (TNS -33.6 ps), -0.2 ps; skew 30.5 ps, 41.8 ps; overflow 0 | 45 |

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml (A0) and signoff/cluster_icache_b0.toml (B0),
with the specification's limits in signoff/cluster_icache.limits.toml.
Only SIGNOFF PASS is signed off. signoff/pending lists every item that is
open, with its figure and cause.

Run 46 (runs/r46_signoff_scan_enable.rst) built A0 from a clean clone at
the pinned thread counts in 152 minutes to GDS (global-route stage 20,
route 50, ECO 65), with no other job beside it but a CI dry run and,
during sign-off, B0's first stages; `signoff run` took 16 minutes at 8
threads. The ECO's sessions left 6, 6, 3, 1, 1 and 0 router violations, as
in runs 40 and 43: the supply via stacks at the route stage's markers, the
Vt round (tree balance, setup, slew, hold and useful skew by swaps between
LVT, RVT and SLVT on extracted parasitics), one routed round, the violation
sessions and the keep-out sessions (doc/physical.rst, ECO). Two of the
recorded figures changed with the shift SDC: `exceptions` from 2 to 1 and
`timed_endpoints` from 58,856 to 72,654; runs/signoff.csv is run 46's.

The committed A0 views (views/a0) equal run 46's hand-off views byte for
byte (`rebuilt` passed): the Liberty models, LEF and pin table are those of
runs 40 and 43, and the two SDCs follow the current constraints.

The project's own checks (`make signoff-a0`) on run 46: four-state 0
unknown outputs; SLVT 25.1% synthesised, 23.0% placed and 20.2% of the
final database; scan shift 8 of 8 chains and 13,416 flops in order on the
final database; floorplan targets met on the placed database (51.9% of the
free core, aspect 1.500); port registers 21.1 / 28.7 ps from the mean
(met), and skew 47.2 / 45.5 ps over registers and macro clock pins
(missed), SS / FF, on the final database with the hand-off parasitics.

Worst slack of run 46's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | +0.0051, +0.0045 | +0.0748, +0.0048 | +0.1112, +0.0003 |
| `shift` (scan_clk, 10 ns) | +6.1024, +0.0045 | +6.3348, +0.0048 | +6.4522, +0.0003 |

The worst `shift` setup path starts at `scan_enable` at every corner; the
worst `shift` hold path at FF is a functional one, which `shift` now times
as well, the same as `func`'s.

## Open items

By class, with the run that gave each figure:

- Clock tree (A0, runs 40, 43 and 46): the project's skew check gives 47.2 ps, 45.5 ps over
  registers and macro clock pins against 40 ps. The skew is 34.5 / 40.0 ps
  after the tree and 67.1 / 47.8 ps at the end of the global-route stage;
  that growth was not traced. Three attempts stand on record: the tree
  stage's own balance (runs 22 and 27, 123.6 and 106.8 ps routed), the
  clock layer range and trunk (runs 16 to 20), and the ECO's Vt balance of
  the tree's buffers (runs 29, 31, 36, 37 and 40). The latest registers are
  slice 3's north tag registers, whose own buffers are SLVT already. Since
  three attempts have missed it, the item stands in signoff/pending with its
  best figure.
- B0: a database from A0's final netlist, its ECO, views and sign-off, and
  the release. On A0's final netlist (run 39) the tree came out of global
  routing at 106.4 / 72.0 ps and ended the global-route stage at 109.7 /
  73.4 ps with setup -113.6 ps. Run 41 traced the late registers to six
  entry gates in the lowered north band (two clock nets 21 um across that
  the global router took round congestion in short M4 and M5 steps, and,
  by inference, the delay chains ahead of four others) and to the ungated
  refill data and return crossbar registers. Its balance on the first
  global routes reached 79.2 / 62.6 ps after the balance and 82.2 / 63.8
  ps with setup -24.9 ps at the stage's end; clock pins behind delay
  chains are not moved by the balance. With such chains shortened by
  buffers (run 45) the stage ended at 30.5 / 41.8 ps, setup -13.6 ps and
  hold -0.2 ps with no overflow; from there (run 47) the router converged
  far slower than A0's (2,656 violations after eleven passes, against 445)
  and was stopped, with the cause not traced; moving a chain's head to an earlier net as well made the skew
  worse (run 44). The skew at FF stays over 40 ps, and its earliest
  registers were not named. The worst setup path of
  both revisions' global-route stages is an input whose reference register
  the constraints choose before any parasitics are estimated (B0: 52 ps
  after the mean on the global routes), which sign-off chooses on the final
  parasitics; it was not changed (run 45: the reference register's late
  arrival at 727.6 ps, against a mean of 674.9 ps). Run 47 is the first B0 route
  since run 30.
- Time: A0 to GDS took 152 minutes from a clean checkout with the machine
  to itself (run 46; 356 minutes for the whole A0 part beside other jobs in
  run 43), and B0 starts from A0's final database, so `make signoff`, which
  builds and signs off both, takes most of a working session when no build
  folder survives.
- Hold at FF is +0.3 ps at sign-off (runs 29 to 46): the Vt round's hold
  step did not reach its 5 ps margin on that path, which was not traced.
- `scan_enable`: the settle time of 900 ps is sign-off's SS slack turned
  into a wait; the hand-off Liberty models are of `func` and carry no arc
  from `scan_enable`, and `make scan-enable` reports its figures on the
  hand-off parasitics, not on sign-off's own. The SS figure binds; the
  TT corner was not reported by the script.
- Utilisation: 56.8% of the macro-free core after routing against the
  plan's 50%, from the fences' and the repair's buffers; no unit or macro is
  reduced to meet it.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are
  typed; scripts/power_sources.tcl prints them from a database and
  `make check-power-sources`, which `make signoff` runs, compares them; the sign-off configuration names the synthesised netlist by its
  path in build/, not through `flow`; the fakeram has no layout on this
  machine, so the macros are empty cells in any GDS; the DRC deck runs on
  the windows that sign-off draws, not on the whole die; flow/clock_balance.tcl
  walks the tree in two procedures of the same shape; the route stage stops
  after twenty passes and leaves what remains to the ECO; `ECO_ROUNDS` is
  not part of the ECO stage's stamp; the ECO's violation sessions stop at
  the first session that leaves fewer violations, even when some remain
  (run 37), and a supply marker's keep-out is the marker's box, tried on
  one marker only (run 40); `flow/global_route_b0.tcl` repeats six lines of
  `flow/clock_balance.tcl` by shape to measure on global-route parasitics; the flow's ECO session reads a worst setup slack of about
  -859 ps at FF after swaps, with no failing endpoint, which was not
  traced; the scan check compares the inversion parity of each flop, not
  its inversion count; synthesis with the hierarchy kept maps 12,279
  `INVx1` against 2,998 flat, which was not looked into; the placer's fences
  can't be removed from a database, so global placement runs on a copy in a
  session of its own; the stamps hash the checkout's absolute paths and
  every comment, so a build folder moved to another clone, or a comment
  changed, rebuilds from that stage; B0's tree stage numbers its new delay
  chains on from A0's highest (about 7.2 million), a name and no more.
- Function: a mutant of the fill unit's reset term (`fill_valid` loaded
  during reset) is proved equivalent in most runs and survives when
  sign-off's first proof overruns its processor-time limit on a loaded
  machine (doc/verification.rst, Fill-unit reset mutant). The mutant count
  passes either way.

## Tools

The project needs the machine's `signoff` command, which is its sign-off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow)
with yosys and openroad, the ASAP7 platform that ships with it, Verilator,
Icarus Verilog and KLayout's Python module, and, for `make model` only, rumur
from Debian's packages.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through global placement with its checks, and the early sign-off run |
| `make bench` | `signoff run` of lock, design and bench |
| `make model` | the protocol models in rumur (outside CI) |
| `make synth`, `floorplan`, `pdn`, `global`, `place`, `scan`, `cts`, `groute`, `route`, `eco`, `gds` | the flow stages, each saving a database in build/flow |
| `make handoff` | abstract LEF, parasitics, SDC of both modes, a Liberty timing model for each corner (each written in a session of its own), pin table, netlist, DEF and GDS in build/flow/handoff |
| `make handoff-b0` | the same views of B0 in build/b0/handoff |
| `make views-a0`, `make views-b0` | copy the text views (LEF, Liberty, SDCs, pin table) of a revision into views/, which sign-off's `rebuilt` check holds to the ones just built |
| `make signoff` | from a clean checkout: `make signoff-a0`, then `make signoff-b0` |
| `make signoff-a0` | A0's flow to GDS, its hand-off views, `signoff run` of every check (build/signoff/full), the project's checks on its final database, the floorplan check on its placed database and the `scan_enable` report |
| `make signoff-b0` | B0 from A0's final database: its flow to GDS, its views, `signoff run` of every check (build/signoff/b0), the pin comparison on its routed database, the SLVT, scan-shift and skew checks on its final database, the `scan_enable` report, and the power feed points of both revisions |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and the run's main figures written to runs/signoff.csv for sign-off's record check |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan shift, skew |
| `make scan-enable` | the worst setup and hold slack from `scan_enable` in shift mode at SS and FF, and the settle time they leave (a report; sign-off judges the paths) |
| `make picture` | the layout picture, from a database (`PICTURE_DB`, default the routed one after the hold ECO) |
| `make pictures` | the cells coloured by unit and slice, and the clock tree's routed wires, from the same database |
| `make pin-table`, `make pins-test` | the pin table of a database (`PINS_DB`), and the pin comparison seen to fail on damaged copies of it |
| `make b0-floorplan` to `b0-gds`, `b0-pins`, `b0-congestion`, `b0-signoff-run` | the B0 stages from A0's final netlist and database (`B0_FROM`, default build/flow) into build/b0 |
| `make check-power-sources` | the `[power]` feed points of each configuration against those printed from its routed database |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
