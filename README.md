# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache, run 27 routed, cells by unit](runs/placement_units.png)

The picture is run 27's routed database, with every standard cell coloured
by its unit (`make pictures`, scripts/picture.sh). The eight macros stand
in their row across the middle. Each slice's own logic fills the channel
between its two macros, and its north and south tag arrays the bands above
and below its column; the fetch queues and the request crossbar fill the
west column, the return crossbar the east column, and the fill unit a strip
along the north edge. Grey cells are buffers that the flow added (clock
tree, repair, hold, port and branch buffers) and the block's 14 top-level
cells. runs/clock_tree.png shows run 27's routed clock wires by layer, and
runs/layout.png run 27's routed layout.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
The figures below come from run 27 (runs/r27_signoff_channels.rst):
`make signoff FLOW_CORES=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
ECO_ROUNDS=1` of commit `18cad3f` (RTL `c97ea3d`) in a clone whose
checkout equalled that commit. It ran to its end from the ECO stage on a
build whose stages through the route came from the same flow content
(commits `6e44633` and `9f994ee`, which differ from `18cad3f` only in the
ECO scripts): global placement from run 26, placement to global routing
at 4 threads, the route at 12. The ECO measured one round and kept the
routed database, so the sign-off figures are those of the route stage's
database. The function figures come from run 27's sign-off and the CI dry
runs of `9f994ee` and `bb4da3e`. This is a flat block, so flat timing is its sign-off timing.
Flow figures are the flow's own, with the flow SDC and estimated or
extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | 22, 27 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | 22, 27 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | 22, 27 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 with one more proved equivalent, 20 of 20 | 22, 27 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 22, 27 |
| `scan_out` tied low in the RTL (four-state check) | 0 bit samples not 0 | 0 | 21, 22 |
| Cells after synthesis | about 50,000 planned, at most 74,000 | 45,910 with every unit's hierarchy kept through mapping (36,845 flat in run 22) | 27 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 24, 27 |
| Slice cells in their own column after global placement | the plan's columns and bands | 100% for every slice (21% for slice 3's registers in run 22) | 23, 27 |
| Utilisation of the macro-free core | 50% | 51.9% placed (project check), 56.8% after routing (sign-off cell area 9,398.2 um2) (27); 52.1% routed in run 22 | 22, 27 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 22 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um), sign-off goal passed | 27 |
| SLVT share | <= 32% of cells | 25.1% synthesised, 23.0% placed, 20.1% of 58,320 routed cells (the ECO's count) | 27 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in order | 22, 27 |
| Clock skew over registers, SS and FF (flow estimate after the tree) | 40 ps | 34.5 ps, 40.0 ps | 27 |
| Clock skew over registers at the end of the global-route stage, SS and FF | 40 ps | 67.1 ps, 47.8 ps (27); 56.9, 44.3 ps (26) (missed) | 26, 27 |
| Macro clock pins from the registers' mean, end of the global-route stage, SS | within the skew | -6.7 to +27.7 ps (27); -1.7 to +75.5 ps (24) | 24, 27 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 106.8 ps, 66.2 ps (27); 123.6, 62.7 ps (22) (missed) | 22, 27 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 49.4 ps, 41.1 ps (27); 35.1, 26.3 ps (22) (missed) | 22, 27 |
| Global route overflow | 0 | 0 | 26, 27 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -1.8 ps, +8.1 ps (27); -9.1 ps, +7.0 ps (26) | 26, 27 |
| Detailed routing violations | 0 | 20 after the router's twentieth pass (27, missed); 5,633 after run 26's ninth pass, when it was stopped | 26, 27 |
| Setup, `func`, sign-off, routed, SS | >= 0 | -8.4 ps, 17 of 28,318 endpoints, -67.0 ps in all (27); -55.0 ps, 120 endpoints (22) (missed) | 22, 27 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | -4.8 / -3.7 / -5.9 ps, 2 / 2 / 19 endpoints, all on scan inputs of tag registers (27); -8.7 / -11.5 / -14.3 ps (22) (missed) | 22, 27 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.550 ns | 27 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 41.2 ps, 0 of 13,416 pins over (27); 125.6 ps in run 22 | 22, 27 |
| Port registers about the mean arrival (sign-off), every corner | within 47.2 ps | 49.4 ps at SS, 74 of 2,211 over (27, missed); 44.9 ps at TT and 41.1 ps at FF | 27 |
| Liberty slew limit (sign-off), SS / TT / FF | <= 320 ps | 314 / 12 / 12 pins over (27); 112 / 22 / 38 (22) (missed) | 22, 27 |
| LVS (traced metal to cell pins) | clean | clean | 22, 27 |
| DRC (the flow's KLayout deck) | clean | 0 markers in rules that stock blocks don't break, on the 63 of 315 windows that the deck ran on; 36,041 markers in 14 rules that stock blocks break too are not judged | 27 |
| Logic equivalence, synthesised to routed netlist | proved | proved (1,102 outputs, 13,416 registers, 1,112 macro inputs; `scan_enable` = 0) | 22, 27 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 24 of 24 | 27 |
| Power, workload at TT | -- | 82.2 mW (macros by their Liberty view: an estimate) | 27 |
| Static IR drop, VDD and VSS | <= 3% per rail | 1.77%, 1.85% | 27 |
| Structure, crossings, placement, macros, grid, SDC, exceptions, parasitics | clean | pass | 22, 27 |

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
channels (runs 26 and 27), the clock pin slew at TT (41.2 ps in run 27),
the ECO in rounds on extracted parasitics (setup, slew, capacitance and
hold, routing only the changed nets), the hand-off targets of both
revisions (`make handoff`, `make handoff-b0`, `make views-a0`,
`make views-b0`) and the integration notes (doc/integration.rst).

Open: closure of A0 to SIGNOFF PASS (the items below), the B0 database,
its views and its sign-off, and the release. The design is
not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

Run 26 (`make signoff FLOW_CORES=12` of `c1fb15e` on a clean clone, with
the fill data branches and the new macro clock pin choice) reached the
router, whose passes left 35,972 to 5,633 violations in nine passes, and
was stopped (runs/r26_signoff_branches.rst). Its channels held 57 to 66%
of their area in cells, 76 to 84% of their rows, at the end of the
global-route stage. Run 27 adds the tag branch buffers and the read data
inverters and took the router from 29,897 violations after its first pass
to 20 after its twentieth, in 58 minutes on 12 threads. Synthesis to global
placement took 11 minutes (run 26's stages, which run 27 kept), and run
27's placement, scan and tree stages about 15 and its global-route stage
about 30, at 4 threads. The ECO's first try stopped after its round 1
(its route had written the violation report under the name `$drc_report`,
since OpenROAD's `tee` runs its command with no substitution); commit
`18cad3f` fixes that and makes the number of rounds a make variable. In
the run of `18cad3f` the ECO's round 1 resized 9 cells, added 250 slew
buffers on 117 nets and hold buffers, and routed 467 changed and 1,954
further nets to 10 violations in 34 minutes, but the router's first pass
worked the whole die again (21,971 violations) and moved 172 clock nets:
setup fell to -65.4 ps at SS and hold to -26.3 ps at FF, so the stage kept
the routed database. GDS and hand-off views took 2 minutes, `signoff run`
20 on 8 threads, and the project's checks 2.

Run 27's `signoff run` gave **SIGNOFF FAIL**: 24 checks passed; routing (20
router violations in the north band over slices 1 and 2, and in slice 3's
channel), clocks (port registers at SS, and the clock slew row of the
pending list of `18cad3f`, which no longer matched a failing item) and
rebuilt (no committed views then) failed; slack and electrical were open,
with every failing item on that pending list; record wrote
runs/signoff.csv. With the pending list of `932b93f` (routing and the
port register spread added, clock slew removed), the views that run 27
built (views/a0) and its runs/signoff.csv, `signoff run -j 12` of
`932b93f` on run 27's build gave **SIGNOFF OPEN**: 26 checks passed
(rebuilt and record among them), and routing, slack, clocks and electrical
are open, every failing item on signoff/pending. The project's checks: four-state 0 unknown
outputs, SLVT 25.1% synthesised and 23.0% placed, scan shift 8 of 8 chains
and 13,416 flops in order, floorplan targets met, and the skew check missed
(106.8 / 66.2 ps over registers and macro clock pins, port registers 49.4
/ 41.1 ps from the mean, SS / FF).

Worst slack of run 27's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | -0.0084, -0.0048 | +0.0653, -0.0037 | +0.1053, -0.0059 |
| `shift` (scan_clk, 10 ns) | +6.5497, -0.0048 | +6.6373, -0.0037 | +6.6773, -0.0059 |

Run 22's (ns): `func` SS -0.0550 / -0.0087, TT +0.1010 / -0.0115, FF
+0.1382 / -0.0143; `shift` SS +6.4558 / -0.0087, TT +6.5863 / -0.0115, FF
+6.6611 / -0.0143.

Open items, by class:

- Timing (sign-off, run 27): setup -8.4 ps at SS on 17
  endpoints, the worst from `u_slice1.lookup_select[7]` to the east macro's
  `ce_in`; the ECO's measure of the same database found 23 ends at -10.3 ps
  with its own extraction, worst at slice 3's `waiting` registers behind
  `l2_req_ready`, which its Vt swaps and sizing left at -9.0 ps. Hold -4.8,
  -3.7 and -5.9 ps at SS, TT and FF, all on `scan_in` to the `SI` pins of
  tag registers (2, 2 and 19 endpoints), which run 22's `l2_fill_data`
  misses no longer show. Liberty slew over 320 ps on 314 pins at SS and 12
  at TT and FF, the worst (411 ps) at the return crossbar's inputs on read
  data, which an `INVx6` now drives across the macro row with no buffer:
  the global-route stage's estimate held them under the limit. The ECO's
  round 1 mended them (22 and 17 left) but was not kept, since its router
  reworked the whole die.
- Routing: 20 violations left by the route stage (15 metal spacing on M3 to
  the supply, the rest end-of-line rules), 18 of them at the north mouths
  of slices 1 and 2's channels, where each slice's 256 fill data branch
  buffers are placed at one point before legalisation; that they are the
  cause was not checked. The ECO's router left 10.
- Clock tree: skew over registers 34.5 / 40.0 ps after the tree, but 67.1 /
  47.8 ps at the end of run 27's global-route stage (56.9 / 44.3 ps in run
  26); the late registers were not traced. 28.5 of run 27's 58.6 mm of
  routed clock wire lie on M2 and M3 (runs/clock_tree.png), although clock
  nets are given M4 to M7 in global routing. Sign-off's port register
  spread missed at SS (49.4 ps against 47.2 ps, 74 of 2,211 port
  registers, the worst a return crossbar register at 582.5 ps against the
  mean of 631.9 ps). The project's skew check: 106.8 / 66.2 ps over
  registers and macro clock pins, the latest a slice 2 north tag register
  at 689.3 ps, and port registers 49.4 / 41.1 ps from the mean.
- Utilisation: 56.8% of the macro-free core after routing against the
  plan's 50% (run 27; 52.1% in run 22), from the fences' and the repair's
  buffers; no unit or macro is reduced to meet it.
- Repeatability: run 24 and a trial at 8 threads gave byte-identical
  databases through the tree stage. Run 27's stages from placement to
  global routing ran at 4 threads and its route at 12, so a `make` of its
  commit at one thread count was not compared with it.
- Function: a mutant of the fill unit's reset term (`fill_valid` loaded
  during reset) is proved equivalent in most runs and survives when
  sign-off's first proof overruns its processor-time limit on a loaded
  machine (doc/verification.rst, Fill-unit reset mutant); it was proved
  equivalent in run 27. The mutant count passes either way.
- B0: the scripts, the pin comparison and `make handoff-b0` are written;
  B0 was tried through the tree stage on run 22's database (run 25,
  runs/r25_b0_trial.rst) and has not been built from a final A0 database,
  routed or signed off. A0's text views from run 27 are committed in
  views/a0; B0's are not built, and the release is not done.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are
  typed; scripts/power_sources.tcl prints them from a database and
  `make check-power-sources` compares, but `make signoff` does not run that
  check; the sign-off configuration names the synthesised netlist by its
  path in build/, not through `flow`; the fakeram has no layout on this
  machine, so the macros are empty cells in any GDS; the DRC deck runs on
  63 of the die's 315 windows, drawn by sign-off, so 252 windows were not
  checked; flow/clock_balance.tcl walks the tree in two procedures of the
  same shape; the route stage stops after twenty passes and leaves what
  remains as misses; the ECO's router works the whole die again in its
  first pass (21,971 violations in run 27's round 1), so a round takes
  about 50 minutes; `ECO_ROUNDS` is not part of the ECO stage's stamp; the
  scan check compares the inversion parity of each flop, not its inversion
  count; synthesis with the hierarchy kept maps 12,279 `INVx1` against
  2,998 flat, which was not looked into; the placer's fences can't be
  removed from a database, so global placement runs on a copy in a session
  of its own; the stamps hash the checkout's absolute paths, so a build
  folder moved to another clone rebuilds from synthesis.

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
