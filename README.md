# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache routed, run 12](runs/layout.png)

The picture is run 12's routed database (`eco.odb`, after detailed routing
and fill; its hold ECO changed nothing), made by `make picture
PICTURE_DB=...` (scripts/layout_picture.sh). The five light blocks are the
eight macros in their row across the middle, back to back between
neighbouring slices; the logic lies in the channels, the north and south
bands and the east column.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
Run 12 is `make signoff` on a clean clone of commit `07c72db` (RTL
`c97ea3d`), resumed from global routing at `8306fb1` and from the hold ECO
at `9a91ae7`, the earlier stages' stamps unchanged
(runs/r12_signoff_leaf_chains.rst). Its sign-off figures come from the
`signoff run` inside it, at commit `9a91ae7`, and its flow figures from the
stages of the commits named. The function figures come from run F4 and the CI dry runs. This
is a flat block, so flat timing is its sign-off timing. Flow figures are the
flow's own, with the flow SDC (`scan_enable` free) and estimated or
extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F4, CI, 12 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F4, CI, 12 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | F4, 12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (F4); 30 of 30 with one more proved equivalent, 20 of 20 (12) | F4, 12 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 12 |
| Cells after synthesis | about 50,000 planned | 36,845 | 12 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 12 |
| Utilisation of the macro-free core | 50% | 47.4% placed; 51.5% after routing (sign-off cell area 8,512.4 um2) | 12 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 12 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um) | 7, 12 |
| SLVT share | <= 32% of cells | 17.3% synthesis, 11.0% placed | 12 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in order | 12 |
| Clock skew, SS and FF (flow estimate after the tree) | 40 ps | 46.4 ps (missed), 31.6 ps | 11, 12 |
| Clock skew at the end of the global-route stage, SS and FF | 40 ps | 63.1 ps, 40.7 ps (missed) | 12 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 93.5 ps, 72.4 ps (missed; the macros are clocked about 40 ps early on purpose) | 12 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 35.0 ps (missed), 17.6 ps | 12 |
| Global route overflow | 0 | 0 | 12 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -0.1 ps, -1.4 ps | 12 |
| Detailed routing violations | 0 | 5,135 after the router's third pass; 3,665 markers by sign-off's own checker (missed) | 12 |
| Setup, `func`, sign-off, routed, SS | >= 0 | -80.9 ps, 51 endpoints, TNS -1,322 ps (missed) | 12 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | -0.4 / -3.9 / -9.9 ps; 1 / 4 / 54 endpoints (missed) | 12 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.487 ns | 12 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 96.3 ps, 19 of 13,416 pins over (missed) | 12 |
| Port registers about the mean arrival (sign-off), every corner | within 47.2 ps | 35.0 ps at SS | 12 |
| Liberty slew limit (sign-off), SS / TT / FF | <= 320 ps | 78 / 55 / 76 pins over (missed) | 12 |
| LVS (traced metal to cell pins) | clean | 256 shorts (missed) | 12 |
| DRC (the flow's KLayout deck) | clean | 234 markers of 12 rules that stock blocks don't break (missed) | 12 |
| Logic equivalence, synthesised to routed netlist | proved | proved | 12 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 12 of 12 each | 12 |
| Power, workload at TT | -- | 81.9 mW | 12 |
| Static IR drop, VDD and VSS | <= 3% per rail | 2.20%, 2.29% | 12 |
| Structure, placement, macros, grid, crossings, SDC | clean | pass | 12 |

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
clock tree with its branch balance, global routing without overflow, the
project's four-state, SLVT, scan-shift (pattern and flop order), skew and
floorplan checks, the `make signoff` target, and a routed database of A0
with its GDS, hand-off views and a complete sign-off run, whose figures are
recorded in runs/signoff.csv.

Open: see the sign-off section below. The design is not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

Run 12's `make signoff` ran every group on the routed A0, with
`SIGNOFF_FLAGS=--record`, in about 20 minutes on 8 threads. Its verdict is
**SIGNOFF FAIL**: 19 checks passed; routing, drc, lvs, slack, clocks and
electrical failed on items of signoff/pending (open); gatesim, power, ir and
record failed only because their pending rows of run 8 no longer matched a
failure, and those rows were removed; frozen, antenna, rebuilt, levels and
faults were not applicable. Each remaining miss stands in signoff/pending
with its figure and cause, and the project's checks that missed (skew and
the port-register spread) stand there under keys without a colon.

The same `signoff run` was then repeated in run 12's clone at commit
`f11bd49` (the pending rows renewed, runs/signoff.csv committed), on the
same databases, in 19.5 minutes on 8 threads. Its verdict is **SIGNOFF
OPEN**: 23 checks passed, record included; routing, drc, lvs, slack, clocks
and electrical are open, each with every failing item on signoff/pending;
frozen, antenna, rebuilt, levels and faults were not applicable. Its
figures equal those of the first run.

Worst slack of that run, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | -0.0809, -0.0004 | +0.0991, -0.0039 | +0.1398, -0.0099 |
| `shift` (scan_clk, 10 ns) | +6.4868, -0.0004 | +6.6006, -0.0039 | +6.6618, -0.0099 |

`make signoff` has run once from a clean checkout to its end (run 12), with
the two resumptions above; it has not run uninterrupted from one commit.

Open items, by class:

- Routing: 5,135 violations remain after the route stage's three router
  passes (3,665 markers by sign-off's checker), with 256 LVS shorts and 234
  DRC markers among them. They lie mostly where the north and south bands
  are fullest: slice 1's south and slice 2's north tag arrays, 75 to 84% in
  10 um tiles, with one clock gate and tree buffers for each set and way.
  Stitching the chains by leaf cut the bulk scan-link hold buffers from
  12,984 (run 8) to 1,627 (run 12), but not the router's first-pass
  violations (28,905 against 30,116). A placement density of 0.50 (runs 13 and 14) emptied the
  bands but raised the skew on the global routes to 121 ps and did not lower
  the router's first-pass count (31,052); higher capacity reductions on M2
  and M3 (run 15) lowered it by a tenth (26,159) for 36 ps of setup on the
  global routes. Run 12's markers crowd at
  `AO221x1` (a marker nearest to 51% of its instances), the clock gates
  (45%) and the tree's `BUFx12` (20%) in the tag arrays, and 949 of their
  7,133 net names are clock nets (runs/r14_router_trials.rst). Next: those
  cells' pin access and the clock nets' double-spacing rule, then routing
  without a pass limit.
- Timing (sign-off, routed): setup -80.9 ps at SS into slice 1's west data
  macro (`ce_in`, 51 endpoints), hold -9.9 ps at FF (54 endpoints, the
  refill data behind `l2_fill_data`), Liberty slew over 320 ps on 78 pins at
  SS. The flow saw -0.1 ps of setup on the global routes and -80.9 ps on the
  extracted routes.
- Hold ECO: it found 144 pins on the extracted routes and, since the routed
  database has router violations, left them (its router pass would work the
  whole die again, as in run 8).
- Clock tree: clock pin slew up to 96.3 ps at TT against 60 ps (19 pins);
  skew 46.4 ps after the tree, 63.1 ps at the end of global routing and
  93.5 ps on the routed database over registers and macros, against 40 ps;
  port registers up to 35.0 ps from the mean at SS against 30 ps.
- Not run: B0.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are typed
  for the A0 outline; the sign-off configuration names the synthesised
  netlist by its path in build/, not through `flow`; the fakeram has no
  layout on this machine, so the macros are empty cells in any GDS;
  flow/clock_balance.tcl walks the tree in two procedures of the same shape;
  a mutant of the RTL's `scan_out` tie-off would survive, since the bench
  does not check it; the route stage's pass limit leaves violations by
  design; the scan check compares the inversion parity of each flop, not
  its inversion count.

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
| `make handoff` | abstract LEF, parasitics, SDC, a Liberty timing model for each corner, netlist, DEF and GDS in build/flow/handoff |
| `make signoff` | from a clean checkout: the flow to GDS, the hand-off views, `signoff run` of every check (build/signoff/full), the project's checks and the floorplan check |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and the run's main figures written to runs/signoff.csv for sign-off's record check |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan shift, skew |
| `make picture` | the layout picture, from a database (`PICTURE_DB`, default the routed one after the hold ECO) |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
