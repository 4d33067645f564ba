# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache, run 29 routed, cells by unit](runs/placement_units.png)

The picture is run 29's final database, with every standard cell coloured
by its unit (`make pictures`, scripts/picture.sh). The eight macros stand
in their row across the middle. Each slice's own logic fills the channel
between its two macros, and its north and south tag arrays the bands above
and below its column; the fetch queues and the request crossbar fill the
west column, the return crossbar the east column, and the fill unit a strip
along the north edge. Grey cells are buffers that the flow added (clock
tree, repair, hold, port and branch buffers) and the block's 14 top-level
cells. runs/clock_tree.png shows run 29's routed clock wires by layer, and
runs/layout.png run 29's routed layout. Run 29's ECO changed only cell
flavours, so its placement and wires are run 27's.

## Latest run

Run 36 (runs/r36_signoff_clean.rst) is `make signoff SIGNOFF_FLAGS=--record`
of commit `742886a` from a clean clone, with the thread counts that the flow
pins: **SIGNOFF OPEN**, 28 checks passed, `routing` open on 6 router
violations (4 end-of-line rules at one tag register pin at slice 2's north
mouth, 2 M3 spacing between VSS and one signal net at the supply via stacks
kept in slice 3's channel), LVS, grid and IR drop passing after the ECO took
13 supply via stacks out. Its timing, slew, area and skew figures are byte
for byte run 31's (setup +5.1 ps at SS, hold +0.3 ps at FF, project skew
47.2 / 45.5 ps, missed), and the table below, written for runs 29 and 31,
holds for it except the routing row. Later commits add the ECO's violation
session (flow/eco_violations.tcl), which no `make signoff` has run yet.
Open: the 6 router violations, the project's skew target, B0 (database,
views, sign-off) and the release.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
The sign-off figures below come from run 29 (runs/r29_signoff_vt_round.rst):
`make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
ECO_ROUNDS=1` of commit `fd0bfef` (RTL `c97ea3d`) in run 27's clone, on
run 27's build. Its stages through the route were not run again, since their
inputs equal run 27's (commit `18cad3f`) except two comment lines of
flow/branches.tcl, which the clone kept at `18cad3f`'s text for the run;
the ECO stage and everything after it ran. Run 27 itself ran from the
ECO stage on stages through the route of the same flow content (global
placement from run 26, placement to global routing at 4 threads, the route
at 12). The ECO's Vt round was kept and its routed round was not (it left 6
shorts), so the wires are the route stage's. The verdict with the pending
list that matches run 29 comes from `signoff run` of `e38048f` on run 29's
build. Later commits change the ECO's routed round (which slew nets get
buffers, and which nets it routes), tried on run 29's database but not
signed off. The function figures come from run 29's sign-off and the CI dry
runs. This is a flat block, so flat timing is its sign-off timing. Flow
figures are the flow's own, with the flow SDC and estimated or extracted
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | 22, 29 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | 22, 29 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | 22, 29 |
| Mutants caught | 26 of 30, 14 of 20 in control | 100% and 100% (29); 30 of 30 with one more proved equivalent, 20 of 20 (27) | 27, 29 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 22, 29 |
| `scan_out` tied low in the RTL (four-state check) | 0 bit samples not 0 | 0 | 21, 22 |
| Cells after synthesis | about 50,000 planned, at most 74,000 | 45,910 with every unit's hierarchy kept through mapping (36,845 flat in run 22) | 27 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 24, 27 |
| Slice cells in their own column after global placement | the plan's columns and bands | 100% for every slice (21% for slice 3's registers in run 22) | 23, 27 |
| Utilisation of the macro-free core | 50% | 51.9% placed (project check), 56.8% after routing (sign-off cell area 9,398.2 um2) (27, 29); 52.1% routed in run 22 | 22, 27, 29 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 22 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um), sign-off goal passed | 27 |
| SLVT share | <= 32% of cells | 25.1% synthesised, 23.0% placed, 20.2% of 58,320 routed cells (the ECO's count after its Vt round) | 29 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in order | 22, 27 |
| Clock skew over registers, SS and FF (flow estimate after the tree) | 40 ps | 34.5 ps, 40.0 ps | 27 |
| Clock skew over registers at the end of the global-route stage, SS and FF | 40 ps | 67.1 ps, 47.8 ps (27); 56.9, 44.3 ps (26) (missed) | 26, 27 |
| Macro clock pins from the registers' mean, end of the global-route stage, SS | within the skew | -6.7 to +27.7 ps (27); -1.7 to +75.5 ps (24) | 24, 27 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 46.9 ps, 45.4 ps after the ECO's Vt balance (29); 106.8, 66.2 ps (27); 123.6, 62.7 ps (22) (missed) | 22, 27, 29 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 21.1 ps, 28.7 ps (29); 49.4, 41.1 ps (27) | 27, 29 |
| Global route overflow | 0 | 0 | 26, 27 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -1.8 ps, +8.1 ps (27); -9.1 ps, +7.0 ps (26) | 26, 27 |
| Detailed routing violations | 0 | 20 after the router's twentieth pass (27, the wires of run 29, missed); the ECO's routed rounds left 27 (28) and 20 with 6 shorts (29), not kept in 29 | 27, 28, 29 |
| Setup, `func`, sign-off, routed, SS | >= 0 | +4.6 ps (29); -8.4 ps, 17 endpoints (27); -55.0 ps (22) | 22, 27, 29 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | +4.5 / +4.8 / +0.3 ps (29); -4.8 / -3.7 / -5.9 ps (27); -8.7 / -11.5 / -14.3 ps (22) | 22, 27, 29 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.560 ns | 29 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 41.2 ps (29); 125.6 ps in run 22 | 22, 29 |
| Port registers about the mean arrival (sign-off), every corner | within 47.2 ps | 28.7 ps (29); 49.4 ps at SS (27) | 27, 29 |
| Liberty slew limit (sign-off), SS / TT / FF | <= 320 ps | 16 / 12 / 12 pins over, all on four read data nets from slice 0 into the return crossbar (29, missed); 314 / 12 / 12 (27); 112 / 22 / 38 (22) | 22, 27, 29 |
| LVS (traced metal to cell pins) | clean | clean (29); 4 shorts from run 28's routed ECO round | 22, 28, 29 |
| DRC (the flow's KLayout deck) | clean | 0 markers in rules that stock blocks don't break, on the 63 of 315 windows that the deck ran on; 36,041 markers in 14 rules that stock blocks break too are not judged | 29 |
| Logic equivalence, synthesised to routed netlist | proved | proved (1,102 outputs, 13,416 registers, 1,112 macro inputs; `scan_enable` = 0) | 22, 29 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 24 of 24 | 29 |
| Power, workload at TT | -- | 82.3 mW (macros by their Liberty view: an estimate) | 29 |
| Static IR drop, VDD and VSS | <= 3% per rail | 1.77%, 1.85% | 27, 29 |
| Structure, crossings, placement, macros, grid, SDC, exceptions, parasitics | clean | pass | 22, 29 |

## Status

RTL freeze: the RTL is frozen at commit `c97ea3d` (rtl/ unchanged since), and
the A0 outline is fixed at a core of 204.066 x 136.080 um and a die of
208.386 x 140.400 um, **29,257.4 um2** (doc/specification.rst, Floorplan). A
later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface specification and the design review
table (doc/), the protocol model check (`make model`), the reference model and
the testbench with the directed cases of the second plan review (R10 to R13),
the full RTL at `LINES_PER_SLICE` = 64, the constraints of both modes, scan
stitching with the chains stitched again by clock leaf after the tree, the
clock trunk along the south band with a branch up each column and the tree
builder's trees below it, the branch balance, global routing without
overflow, LVS and DRC clean on the judged rules, the project's four-state,
SLVT, scan-shift (pattern and flop order), skew and floorplan checks, the
`make signoff` target, run once uninterrupted from a clean checkout (run
22), every cell named by its unit and every unit held to its place by a
placement fence (run 23), a flow that repeats to the bit through the tree
stage at 8 and 12 threads (run 24), the reason for the fill-unit mutant's
changing verdict (doc/verification.rst), the unit and clock tree pictures
(`make pictures`), the B0 scripts with the pin comparison, the fill data,
tag and read data changes that keep the repair buffers out of the slice
channels (runs 26 and 27), the clock pin slew at TT (41.2 ps in runs 27 and 29),
the ECO on extracted parasitics with its Vt round (clock tree balance,
setup, slew, hold and useful skew by swaps within one layout) and routed
rounds that route only the changed nets (runs 28 and 29), setup and hold at
every corner, the port register spread and LVS at sign-off (run 29), the
hand-off targets of both
revisions (`make handoff`, `make handoff-b0`, `make views-a0`,
`make views-b0`) and the integration notes (doc/integration.rst).

Open: closure of A0 to SIGNOFF PASS (slew on four read data nets, the
route stage's 20 router violations, and the project's skew target), the B0
database, its views and its sign-off, and the release. The design is not
signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

Run 27 (`make signoff` of `18cad3f`, runs/r27_signoff_channels.rst)
routed the block to 20 router violations in twenty passes; its ECO round
rerouted the whole die and was rejected, and its routed database signed
off at -8.4 ps of setup, -5.9 ps of hold, 314 pins over the slew limit at
SS and a port register spread of 49.4 ps. Trials on that database found
that the detailed router routes every net that has global routes, which
the incremental global route leaves on every net. The ECO now keeps
global routes only on the nets it routes, and first runs a Vt round that
routes nothing: the clock tree's buffers are balanced by swaps between LVT,
RVT and SLVT, then setup, slew, hold and useful skew are mended by swaps
within one layout, on the extracted parasitics, which a swap keeps
(doc/physical.rst, ECO). Run 28 (`fe8bdb6`, runs/r28_signoff_vt_eco.rst)
kept a routed round whose route left 7 shorts, which LVS saw, and its Vt
steps compared slacks in ps with limits in seconds; run 29 (`fd0bfef`,
runs/r29_signoff_vt_round.rst) fixed both. Run 29's ECO took about 40 minutes
(two measures of 2 minutes, the Vt round's two sessions in 7, and a routed
round of 25 minutes that was not kept), GDS and views 3, `signoff run` 15
on 8 threads, and the project's checks 3.

Run 29's `make signoff` gave SIGNOFF FAIL with the pending list of
`fd0bfef`, on that list's rows alone: setup, hold and the port skew no
longer failed under them, and `rebuilt` held run 27's views. With the
pending list of `e38048f`, run 29's views (views/a0) and its
runs/signoff.csv, `signoff run -j 8` of `e38048f` on run 29's build gave
**SIGNOFF OPEN**: 28 checks passed (slack, clocks, lvs, rebuilt and record
among them), and routing and electrical are open, every failing item on
signoff/pending. The project's checks: four-state 0 unknown
outputs, SLVT 25.1% synthesised and 23.0% placed, scan shift 8 of 8 chains
and 13,416 flops in order, floorplan targets met, port registers 21.1 /
28.7 ps from the mean (met), and skew 46.9 / 45.4 ps over registers and
macro clock pins (missed), SS / FF.

Worst slack of run 29's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | +0.0046, +0.0045 | +0.0748, +0.0048 | +0.1110, +0.0003 |
| `shift` (scan_clk, 10 ns) | +6.5604, +0.0045 | +6.6468, +0.0048 | +6.6830, +0.0003 |

Run 27's (ns): `func` SS -0.0084 / -0.0048, TT +0.0653 / -0.0037, FF
+0.1053 / -0.0059; `shift` SS +6.5497 / -0.0048, TT +6.6373 / -0.0037, FF
+6.6773 / -0.0059.

Open items, by class:

- Electrical (run 29): 16 pins over Liberty's 320 ps at SS and 12 at TT and
  FF, all the return crossbar's inputs on four read data nets that slice
  0's `INVx6` (SLVT since the Vt round) drives 155 um across the macro row,
  391.3 ps at SS on the wire's resistance. The routed round's halfway
  buffers mended them in the flow (8 pins left at SS in run 28, none at
  FF), but their route left shorts at slice 2's north mouth in both runs;
  the cap on buffers per channel counts only buffers moved off a macro, and
  run 29 put 11 into slice 2's channel. A trial on run 29's database that
  buffered only the 4 nets over the limit left 16 router violations, 2 of
  them shorts between slice 2's north tag nets, which the round rerouted
  because the route stage's violations named them. A second trial that
  left those nets as they were routed the 4 buffers with the route stage's
  20 violations and no short, and its measure showed no pin over the slew
  limit, setup +4.3 ps and hold +0.3 ps at FF; the flow now does so, but no
  `make signoff` has run with it (runs/r29_signoff_vt_round.rst).
- Routing: the route stage's 20 violations (15 metal spacing on M3 to the
  supply, the rest end-of-line rules), 18 at the north mouths of slices 1
  and 2's channels, where each slice's 256 fill data branch buffers stand;
  the one read in detail is an M3 spacing marker against the M3 shape of a
  supply strap's via stack, among ten of those buffers. A placement trial that
  spreads the buffers in a grid over the channel's width was not routed
  (runs/r29_signoff_vt_round.rst).
- Clock tree: the project's skew check 46.9 / 45.4 ps against 40 ps after
  the ECO's Vt balance (106.8 / 66.2 ps before it); the latest registers
  are slice 3's north tag registers, whose own buffers are SLVT and whose
  branch buffer also drives registers near the mean. Three attempts stand
  on record: the tree stage's own balance (runs 22 and 27, 123.6 and 106.8
  ps routed), and the Vt balance (run 29). The skew is 34.5 / 40.0 ps after
  the tree and grows to 67.1 / 47.8 ps at the end of the global-route stage
  (run 27); that growth was not traced. 28.5 of 58.6 mm of routed clock wire
  lie on M2 and M3 (runs/clock_tree.png), although clock nets are given M4
  to M7 in global routing.
- Hold at FF is +0.3 ps at sign-off: the Vt round's hold step did not
  reach its 5 ps margin on that path, which was not traced.
- Utilisation: 56.8% of the macro-free core after routing against the
  plan's 50% (run 29, as run 27; 52.1% in run 22), from the fences' and the
  repair's buffers; no unit or macro is reduced to meet it.
- Repeatability: run 24 and a trial at 8 threads gave byte-identical
  databases through the tree stage. Runs 27 to 29 ran their stages at
  different thread counts (placement to global routing at 4, the route at
  12, the ECO at 8), so a `make` of one commit at one thread count was not
  compared with them, and the figures do not come from one uninterrupted
  `make signoff` from a clean checkout.
- Function: a mutant of the fill unit's reset term (`fill_valid` loaded
  during reset) is proved equivalent in most runs and survives when
  sign-off's first proof overruns its processor-time limit on a loaded
  machine (doc/verification.rst, Fill-unit reset mutant). The mutant count
  passes either way.
- B0: run 30 (runs/r30_b0_route_trial.rst) built B0 from run 27's A0
  through the route for the first time: the global route had no overflow,
  but the tree's skew was 131.5 ps at its end, and the router started at
  55,872 violations, came down by about a tenth a pass and was stopped
  after its thirteenth at 6,324. B0 has no ECO,
  views or sign-off yet, and the release is not done.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are
  typed; scripts/power_sources.tcl prints them from a database and
  `make check-power-sources` compares, but `make signoff` does not run that
  check; the sign-off configuration names the synthesised netlist by its
  path in build/, not through `flow`; the fakeram has no layout on this
  machine, so the macros are empty cells in any GDS; the DRC deck runs on
  63 of the die's 315 windows, drawn by sign-off, so 252 windows were not
  checked; flow/clock_balance.tcl walks the tree in two procedures of the
  same shape; the route stage stops after twenty passes and leaves what
  remains as misses; `ECO_ROUNDS` is not part of the ECO stage's stamp; a
  net without global routes that the ECO's router rips up can be left open
  (11 nets in a trial), which a further route mends; the flow's ECO
  session reads a worst setup slack of about -850 ps at FF after swaps,
  with no failing endpoint, which was not traced; the scan check compares
  the inversion parity of each flop, not its inversion count; synthesis
  with the hierarchy kept maps 12,279 `INVx1` against 2,998 flat, which was
  not looked into; the placer's fences can't be removed from a database,
  so global placement runs on a copy in a session of its own; the stamps
  hash the checkout's absolute paths and every comment, so a build folder
  moved to another clone, or a comment changed, rebuilds from that stage.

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
