# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache routed, run 18](runs/layout.png)

The picture is run 18's routed database (`eco.odb`, after detailed routing
and fill; its hold ECO changed nothing), made by `make picture
PICTURE_DB=...` (scripts/layout_picture.sh). The five light blocks are the
eight macros in their row across the middle, back to back between
neighbouring slices; the logic lies in the channels, the north and south
bands and the east column.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
Run 18 is `make signoff` on a clean clone of commit `6a6a31a` (RTL
`c97ea3d`), run once from the start to its end without a stop
(runs/r18_signoff_trunk.rst). It is the first run with the clock trunk of
the plan. Its netlist declared seven names twice (each trunk net took its
buffer's name), so every sign-off check that reads the routed netlist in
yosys or Icarus (rtl, structure, crossings, equivalence, gate-level
simulation of the routed netlist, power and IR drop) and the project's scan
shift check could not run, and sign-off found seven nets without
parasitics. Commit `2117a90` names the nets apart and has not been run in
full. For those items the table gives run 12's figures, from the flow before
the trunk (run 12: `make signoff` on a clean clone of `07c72db`, resumed
twice, runs/r12_signoff_leaf_chains.rst). The function figures come from run
F4, the CI dry runs and run 18. This is a flat block, so flat timing is its
sign-off timing. Flow figures are the flow's own, with the flow SDC
(`scan_enable` free) and estimated or extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F4, CI, 18 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F4, CI, 18 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | F4, 18 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (F4); 30 of 30 with one more proved equivalent, 20 of 20 (12, 18) | F4, 12, 18 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 18 |
| Cells after synthesis | about 50,000 planned | 36,845 | 18 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 12 |
| Utilisation of the macro-free core | 50% | 47.4% placed; 52.2% after routing (sign-off cell area 8,623.3 um2) | 18 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 18 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um) | 7, 18 |
| SLVT share | <= 32% of cells | 17.3% synthesis, 11.0% placed | 18 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops (18); 8 of 8 return their pattern, 13,416 of 13,416 flops in order (12); the shift simulation could not compile run 18's netlist | 12, 18 |
| Clock skew, SS and FF (flow estimate after the tree) | 40 ps | 46.1 ps (missed), 41.2 ps (missed) | 18 |
| Clock skew at the end of the global-route stage, SS and FF | 40 ps | 64.9 ps, 61.2 ps (missed) | 18 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 79.9 ps, 58.2 ps (missed; the macros are clocked about 40 ps early on purpose) | 18 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 26.2 ps, 21.7 ps | 18 |
| Global route overflow | 0 | 0 | 18 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -25.2 ps (scan_enable into a clock gate, a path of the flow SDC only), -1.2 ps | 18 |
| Detailed routing violations | 0 | 6,351 after the router's third pass; 5,504 markers by sign-off's own checker (missed) | 18 |
| Setup, `func`, sign-off, routed, SS | >= 0 | -35.3 ps, 67 endpoints, TNS -687.5 ps (missed) | 18 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | +3.4 / -2.1 / -9.8 ps; 0 / 2 / 61 endpoints (missed) | 18 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.464 ns | 18 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 100.3 ps, 12 of 13,416 pins over (missed) | 18 |
| Port registers about the mean arrival (sign-off), every corner | within 47.2 ps | 26.2 ps at SS | 18 |
| Liberty slew limit (sign-off), SS / TT / FF | <= 320 ps | 72 / 41 / 77 pins over (missed) | 18 |
| LVS (traced metal to cell pins) | clean | 224 shorts (missed) | 18 |
| DRC (the flow's KLayout deck) | clean | 224 markers of 11 rules that stock blocks don't break (missed) | 18 |
| Logic equivalence, synthesised to routed netlist | proved | proved (12); not run on run 18's netlist | 12 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 12 of 12 each (12); synthesised netlist 12 of 12, routed netlist not run (18) | 12, 18 |
| Power, workload at TT | -- | 81.9 mW (12); not run (18) | 12 |
| Static IR drop, VDD and VSS | <= 3% per rail | 2.20%, 2.29% (12); not run (18) | 12 |
| Structure, crossings | clean | pass (12); not run (18) | 12 |
| Placement, macros, grid, SDC, exceptions, clocks' other items | clean | pass | 18 |
| Parasitics of every loaded net | complete | 7 of 47,566 nets without (the trunk nets of the name clash) (missed) | 18 |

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
overflow, the project's four-state, SLVT, scan-shift (pattern and flop
order), skew and floorplan checks, and the `make signoff` target, run once
uninterrupted from a clean checkout (run 18).

Open: see the sign-off section below. The design is not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

Run 18's `make signoff FLOW_CORES=12 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record` ran from a clean clone of `6a6a31a` to its end in
3 h 45 min: synthesis to the end of the tree 23 minutes, global routing 13,
detailed routing 2 h 42 min, the ECO, GDS and hand-off views 8, `signoff
run` 17 and the project's checks 2. Its verdict is **SIGNOFF FAIL**: 14
checks passed; gatesim, equiv, rtl, structure, crossings, power and ir
could not run (the routed netlist declares seven names twice), and
parasitics failed on the same seven nets; routing, drc, lvs, slack, clocks
and electrical are open, each failing item on signoff/pending; frozen,
antenna, rebuilt, levels, faults and record were not applicable (the run
wrote runs/signoff.csv, without power, whose check could not run). The
project's skew check missed at both corners, and its scan shift check
could not compile the netlist.

Worst slack of run 18's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | -0.0353, +0.0034 | +0.0975, -0.0021 | +0.1389, -0.0098 |
| `shift` (scan_clk, 10 ns) | +6.4640, +0.0034 | +6.5848, -0.0021 | +6.6558, -0.0098 |

The last complete sign-off report is still run 12's, on the flow before the
trunk (SIGNOFF OPEN, 23 checks passed, every failing item listed; setup
-80.9 ps at SS, hold -9.9 ps at FF; runs/r12_signoff_leaf_chains.rst).

Open items, by class:

- Flow: the fixed trunk naming, the tree without the clock nets'
  double-spacing rule (`2117a90`) and the route stage's limit raised from
  three to twenty passes have not run through `make signoff`; that run is
  the next step, and the one whose sign-off report can close the first full
  pass.
- Routing: 6,351 violations remain after the route stage's three router
  passes in run 18 (5,504 markers by sign-off's checker), with 224 LVS
  shorts and 224 DRC markers among them. The tree builder's double-spacing
  rule on the upper clock nets made about a third of the router's
  first-pass violations and most of its time and memory: without it (run
  20, on run 18's scan database) the first pass left 20,559 violations
  against 32,014, in 11 minutes against 45, at 9.9 GB against 21.9 GB, and
  the router went on to no violation after its sixth pass, 26 minutes in
  all on 8 threads (20,559, 2,887, 2,287, 105, 13, 0). The flow now builds
  the tree without the rule and lets the router run to no violation or its
  twentieth pass; that routed database was not saved or signed off, and its
  skew on the global routes was 82.8 ps at SS. Placement density alone did
  not lower the count (runs 13 and 14).
- Placement: global placement spreads the slices over each other's columns.
  On run 12's database only 20% of slice 3's registers and clock gates
  stand in its own column and 922 in slice 0's, against the plan's tags
  next to their channel (Specification, Floorplan). Regions are ignored by
  the global placer and fences need every cell assigned to its slice, which
  the flat netlist's synthesis names don't give (run 19).
- Timing (sign-off, routed): setup -35.3 ps at SS into slice 3's east data
  macro (`ce_in`, 67 endpoints), from slice 3's lookup register, whose
  clock gate stands in slice 0's column; hold -9.8 ps at FF (61 endpoints);
  Liberty slew over 320 ps on 72 pins at SS.
- Hold ECO: it found 46 pins on the extracted routes and, since the routed
  database has router violations, left them.
- Clock tree: clock pin slew up to 100.3 ps at TT against 60 ps (12 pins);
  skew 46.1 ps at SS and 41.2 ps at FF after the tree, 64.9 and 61.2 ps at
  the end of global routing, 79.9 and 58.2 ps on the routed database over
  registers and macros, against 40 ps. Port registers are within 26.2 ps
  of the mean (30 ps allowed). The trunk adds about 80 ps of latency.
- Not run: B0.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are typed
  for the A0 outline; the sign-off configuration names the synthesised
  netlist by its path in build/, not through `flow`; the fakeram has no
  layout on this machine, so the macros are empty cells in any GDS;
  flow/clock_balance.tcl walks the tree in two procedures of the same shape;
  the route stage stops after twenty passes and leaves
  what remains as misses; the scan check compares the inversion parity of
  each flop, not its inversion count; no flow stage reads the netlist it writes back in,
  so a netlist that no Verilog reader takes is first found in sign-off.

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
