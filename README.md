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

![cluster_icache A0, run 37 final database, cells by unit](runs/placement_units.png)

The picture is run 37's final A0 database, with every standard cell coloured
by its unit (`make pictures`, scripts/picture.sh). The eight macros stand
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
runs/). The A0 sign-off figures come from run 37: `make signoff
SIGNOFF_FLAGS=--record` of commit `bf72f3f` (RTL `c97ea3d`) in a clean
clone with an empty build folder, run once from synthesis to the project's
checks at the thread counts that the flow pins (4 through the global-route
stage, 12 for the router and the ECO, 8 for `signoff run`), in 285
minutes (runs/r37_signoff_violation_session.rst).

**A0: SIGNOFF OPEN, not signed off.** 28 checks passed, LVS, grid, IR drop, electrical,
slack, clocks and rebuilt among them, and `routing` is open on one router
violation: M3 spacing between VSS and `u_slice3.valid_clear[32]` at one of
the two supply via stacks that the ECO keeps in slice 3's channel. The
project's checks pass except the skew target (47.2 / 45.5 ps against 40
ps at SS / FF), which three attempts have missed and which stands in
signoff/pending. `make signoff` ended with exit status 2, since `signoff
run` is not at PASS and the skew check fails.

**B0: not signed off.** No B0 database has been built from A0's final
netlist to its end. Run 38 (runs/r38_b0_tree_balance.rst) tried B0's stages
through global routing on a stand-in for A0 with the tree balanced again
(skew 69.1 / 45.4 ps at the end of the stage, no overflow, setup -15.7 ps).
Run 39 (runs/r39_b0_from_run37.rst) built B0 from run 37's final A0
netlist and database with that step: at the end of its tree stage the skew
was 43.0 / 44.2 ps (85.7 / 35.0 ps before the balance, which added 452
buffers), setup and hold +0.4 / +0.1 ps, and A0's scan order was kept; but
after its global route the skew was 106.4 / 72.0 ps and setup -259.2 ps
before repair, far worse than on the stand-in, and the run was stopped in
that stage's repairs.
B0's route, ECO, views and sign-off, and the release, are open.

Closed: the specification, the interface specification and the design
review table (doc/), the protocol model check (`make model`), the reference
model and the testbench, the full RTL at `LINES_PER_SLICE` = 64 (frozen at
`c97ea3d`), the constraints of both modes, scan stitching by clock leaf,
the clock trunk with a branch up each column, every unit held to its place
by a placement fence, a flow that repeats at its pinned thread counts
(runs 36 and 37 from clean clones gave run 27's figures through the route
stage; run 24 compared databases byte for byte through the tree stage),
global routing without
overflow, the ECO on extracted parasitics (supply via stacks, Vt round,
routed rounds, violation sessions), setup, hold, slew, capacitance, port
register spread and LVS at sign-off, the project's four-state, SLVT,
scan-shift and floorplan checks, the pictures, the B0 scripts with the pin
comparison, the hand-off targets of both revisions and the integration
notes (doc/integration.rst).

Open: A0's one router violation and the project's skew target; B0's database, views
and sign-off; the release. The items, by class, are under Open items.

## Targets and results

This is a flat block, so flat timing is its sign-off timing. Flow figures
are the flow's own, with the flow SDC and estimated or extracted
parasitics; sign-off figures are `signoff run`'s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | 37 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | 37 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | 22, 29 |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% and 100% (29); 30 of 30 with one more proved equivalent, 20 of 20 (27) | 27, 29 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 37 |
| Cells after synthesis | about 50,000 planned, at most 74,000 | 45,910 | 37 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 24, 27 |
| Slice cells in their own column after global placement | the plan's columns and bands | 100% for every slice | 23, 27 |
| Utilisation of the macro-free core | 50% | 51.9% placed (project check), 56.8% after routing (sign-off cell area 9,398.8 um2) | 37 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 22 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um), sign-off goal passed | 37 |
| SLVT share | <= 32% of cells | 25.1% and 23.0% synthesised and placed (project check), 20.2% of 58,324 routed cells (the ECO's count) | 37 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in chain order | 37 |
| Clock skew over registers, SS and FF, flow estimate after the tree | 40 ps | 34.5 ps, 40.0 ps | 37 |
| Clock skew over registers, end of the global-route stage, SS and FF | 40 ps | 67.1 ps, 47.8 ps (missed) | 37 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 47.2 ps, 45.5 ps (missed) | 37 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 21.1 ps, 28.7 ps | 37 |
| Global route overflow | 0 | 0 | 37 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -1.76 ps, +8.05 ps | 37 |
| Detailed routing violations | 0 | 20 after the route stage's twentieth pass; 6 after the ECO's supply step; 1 (M3 spacing to VSS at a supply via stack) at sign-off | 37 |
| Setup, `func`, sign-off, routed, SS | >= 0 | +5.1 ps | 37 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | +4.5 / +4.8 / +0.3 ps | 37 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.561 ns | 37 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 41.2 ps | 37 |
| Port registers about the mean arrival (sign-off), every corner | within 47.15 ps | 21.1 / 22.8 / 28.7 ps at SS / TT / FF | 37 |
| Liberty slew and capacitance limits (sign-off), every corner | 0 pins over | 0 at every corner (worst slew 319.5 ps at SS, worst capacitance 19.3 fF of 23.04 fF) | 37 |
| LVS (traced metal to cell pins) | clean | clean (metal traced to cell pins; the kit has no LVS deck) | 37 |
| DRC (the flow's KLayout deck) | clean | 0 judged markers; the deck ran on 63 of the die's 315 windows, and 36,071 markers in 14 rules that stock blocks break too are not judged | 37 |
| Logic equivalence, synthesised to routed netlist | proved | proved (1,102 outputs, 13,416 registers, 1,112 macro inputs; `scan_enable` = 0) | 37 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 24 of 24 | 37 |
| Power, workload at TT | -- | 82.3 mW (macros by their Liberty view: an estimate) | 37 |
| Static IR drop, VDD and VSS | <= 3% per rail | 1.77%, 1.86% | 37 |
| B0 outline | A0's core width, north edge 27 rows lower | 204.066 x 128.790 um core, 208.386 x 133.110 um die | 38 |
| B0 skew over registers, end of the global-route stage, SS and FF | 40 ps | 69.1 ps, 45.4 ps on a stand-in for A0 (missed) | 38 |
| B0 skew over registers after global routing, before repair, SS and FF | 40 ps | 106.4 ps, 72.0 ps from A0's final netlist (missed; 69.1, 48.9 ps on the stand-in) | 39 |

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml (A0) and signoff/cluster_icache_b0.toml (B0),
with the specification's limits in signoff/cluster_icache.limits.toml.
Only SIGNOFF PASS is signed off. signoff/pending lists every item that is
open, with its figure and cause.

Run 37 (runs/r37_signoff_violation_session.rst) repeated run 36's stages
through the route (runs 27 and 36 gave the same place repair, tree skew,
router counts and 20 violations after the twentieth pass). Its ECO took 13
supply via stacks out at the route stage's markers and kept the 2 in slice
3's channel whose M2 rails have no other, ran the Vt round (tree balance,
setup, slew, hold and useful skew by swaps between LVT, RVT and SLVT on
extracted parasitics), and one routed round that buffered the four read
data nets over the slew limit. Its first violation session rerouted 2 nets
and left 3 markers, 2 of them shorts, and was not kept; the second rerouted
4 and left 1, and was kept (doc/physical.rst, ECO, Violation sessions). Run 37's ECO took
about 85 minutes, of which the two violation sessions took 38; the route
stage took about 90 minutes at 12 threads, and `signoff run` about 28 at 8.

The committed A0 views (views/a0) are run 37's (`make views-a0`); the
ones committed before differed only in a few Liberty arc values, within
the `rebuilt` check's 1%, which passed on them.

The project's own checks (`make checks`, `make check-floorplan`) on run
37: four-state 0 unknown outputs, SLVT 25.1% synthesised and 23.0% placed,
scan shift 8 of 8 chains and 13,416 flops in order, floorplan targets met
(51.9% of the free core placed, aspect 1.500), port registers 21.1 / 28.7
ps from the mean (met), and skew 47.2 / 45.5 ps over registers and macro
clock pins (missed), SS / FF.

Worst slack of run 37's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | +0.0051, +0.0045 | +0.0748, +0.0048 | +0.1112, +0.0003 |
| `shift` (scan_clk, 10 ns) | +6.5609, +0.0045 | +6.6468, +0.0048 | +6.6832, +0.0003 |

## Open items

By class, with the run that gave each figure:

- Routing (A0, run 37): one router violation stands, M3 spacing between
  VSS and `u_slice3.valid_clear[32]` at 169.912, 107.460 um, at one of the
  two supply via stacks that the ECO keeps in slice 3's channel, since
  their M2 rails have no other stack (run 33 took them out and LVS found VSS
  open there). The ECO's violation sessions cleared the other 5 markers
  that run 36 left; they stop at the first session that leaves fewer
  violations and do not go on from it. The net's load is the input pin of
  the inverter `u_slice3.u_tags_north._2984_`, which lies right beside that
  VSS stack (read from the database), so rerouting the net cannot clear
  it. A trial on run 37's database found no free gap for the inverter
  near it, and the legaliser moved 75 cells to clear it; neither was
  routed, and moving the stack along its rail was not tried.
- Clock tree (A0, run 37): the project's skew check gives 47.2 ps, 45.5 ps over
  registers and macro clock pins against 40 ps. The skew is 34.5 / 40.0 ps
  after the tree and 67.1 / 47.8 ps at the end of the global-route stage;
  that growth was not traced. Three attempts stand on record: the tree
  stage's own balance (runs 22 and 27, 123.6 and 106.8 ps routed), the
  clock layer range and trunk (runs 16 to 20), and the ECO's Vt balance of
  the tree's buffers (runs 29, 31, 36 and 37). The latest registers are
  slice 3's north tag registers, whose own buffers are SLVT already. Since
  three attempts have missed it, the item stands in signoff/pending with its
  best figure.
- B0: a database from A0's final netlist, its ECO, views and sign-off, and
  the release. Run 38's stand-in showed the balance step's effect at global
  routing; its setup at the end of the global-route stage was -15.7 ps on an
  input path from `l2_req_ready` to slice 3, and its global router needed 16
  extra iterations to reach no overflow. Run 30 (from run 27's A0) started
  the router at 55,872 violations and was stopped at 6,324 after thirteen
  passes; no B0 route has run since the north band's column mapping and the
  balance step. On A0's final netlist (run 39) the tree came out of global
  routing at 106.4 / 72.0 ps with setup at -259.2 ps before repair, against
  69.1 / 48.9 ps and -51.4 ps on the stand-in; the ECO's Vt balance and
  buffers in that netlist were tuned on A0's routed parasitics, and which
  registers and paths fail was not read.
- Time: a `make signoff` of A0 takes about 4.75 hours from a clean
  checkout, and B0 starts from A0's final database, so A0 and B0 from one
  clean checkout take longer than a working session when no build folder
  survives.
- Hold at FF is +0.3 ps at sign-off (runs 29 to 37): the Vt round's hold
  step did not reach its 5 ps margin on that path, which was not traced.
- Utilisation: 56.8% of the macro-free core after routing against the
  plan's 50%, from the fences' and the repair's buffers; no unit or macro is
  reduced to meet it.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are
  typed; scripts/power_sources.tcl prints them from a database and
  `make check-power-sources` compares, but `make signoff` does not run that
  check; the sign-off configuration names the synthesised netlist by its
  path in build/, not through `flow`; the fakeram has no layout on this
  machine, so the macros are empty cells in any GDS; the DRC deck runs on
  the windows that sign-off draws, not on the whole die; flow/clock_balance.tcl
  walks the tree in two procedures of the same shape; the route stage stops
  after twenty passes and leaves what remains to the ECO; `ECO_ROUNDS` is
  not part of the ECO stage's stamp; the ECO's violation sessions stop at
  the first session that leaves fewer violations, even when some remain
  (run 37); the flow's ECO session reads a worst setup slack of about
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
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, `signoff run` of every check (build/signoff/full), the project's checks and the floorplan check |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and the run's main figures written to runs/signoff.csv for sign-off's record check |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan shift, skew |
| `make picture` | the layout picture, from a database (`PICTURE_DB`, default the routed one after the hold ECO) |
| `make pictures` | the cells coloured by unit and slice, and the clock tree's routed wires, from the same database |
| `make pin-table`, `make pins-test` | the pin table of a database (`PINS_DB`), and the pin comparison seen to fail on damaged copies of it |
| `make b0-floorplan` to `b0-gds`, `b0-pins`, `b0-congestion`, `b0-signoff-run` | the B0 stages from A0's final netlist and database (`B0_FROM`, default build/flow) into build/b0 |
| `make check-power-sources` | the `[power]` feed points of each configuration against those printed from its routed database |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
