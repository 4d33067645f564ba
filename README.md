# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache, run 24 after global routing, cells by unit](runs/placement_units.png)

The picture is run 24's database at the end of its global-route stage,
with every standard cell coloured by its unit (`make pictures`,
scripts/picture.sh). The eight macros stand in their row across the middle.
Each slice's own logic fills the channel between its two macros, and its
north and south tag arrays the bands above and below its column; the fetch
queues and the request crossbar fill the west column, the return crossbar
the east column, and the fill unit a strip along the north edge. Grey cells
are buffers that the flow added (clock tree, repair, hold and port
buffers) and the block's 14 top-level cells. runs/clock_tree.png shows run 22's routed clock wires by layer,
and runs/layout.png run 22's routed layout.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
The last complete sign-off report is run 22's: `make signoff` on a clean
clone of commit `3a74bbf` (RTL `c97ea3d`), run once from the start to its
end, with its sign-off run again at commit `522f4e9` on the same build
(runs/r22_signoff_uninterrupted.rst). Since then the flow holds every unit
to its place with placement fences (run 23, runs/r23_slice_fences.rst), and
run 24 is `make signoff` of that flow on a clean clone of commit `5e0be8e`
(runs/r24_signoff_fences.rst). Run 24 was stopped in detailed routing: its figures are given where it got to, and the
sign-off rows are still run 22's. The function figures come from run F4,
the CI dry runs and runs 21 and 22. This is a flat block, so flat timing is
its sign-off timing. Flow figures are the flow's own, with the flow SDC
(`scan_enable` free and without an input budget since run 24) and
estimated or extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F4, CI, 21, 22 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F4, CI, 21, 22 |
| Line and branch coverage | 90% | 100% (292 lines), 100% (72 branches) | 21, 22 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 with one more proved equivalent, 20 of 20 (22, CI of `522f4e9` and `95249b6`); 29 of 30, 20 of 20 (21, CI of `c08d08f`: the same mutant not proved equivalent, below) | 21, 22, CI |
| Control outputs known after reset (four-state) | 0 unknown | 0 | 21, 22 |
| `scan_out` tied low in the RTL (four-state check) | 0 bit samples not 0 | 0 | 21, 22 |
| Cells after synthesis | about 50,000 planned, at most 74,000 | 45,918 with every unit's hierarchy kept through mapping (36,845 flat in run 22) | 23, 24 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | 0.0 ps, TNS 0 | 12, 24 |
| Slice cells in their own column after global placement | the plan's columns and bands | 100% for every slice (21% for slice 3's registers in run 22) | 22, 23, 24 |
| Utilisation of the macro-free core | 50% | 47.4% placed, 52.1% after routing (22, sign-off cell area 8,620.7 um2); 59.7% at the end of the global-route stage (24, 9,867 um2) | 22, 24 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | 22 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um) | 7, 22 |
| SLVT share | <= 32% of cells | 17.3% synthesis, 11.0% placed | 22 |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops; 8 of 8 return their pattern, 13,416 of 13,416 flops in order | 21, 22 |
| Clock skew over registers, SS and FF (flow estimate after the tree) | 40 ps | 43.7 ps, 37.3 ps (24); 46.1, 41.2 ps (22) (missed at SS) | 22, 24 |
| Clock skew over registers at the end of the global-route stage, SS and FF | 40 ps | 55.0 ps, 43.2 ps (24); 95.3, 54.3 ps (22) (missed) | 22, 24 |
| Macro clock pins from the registers' mean, end of the global-route stage, SS | within the skew | -1.7 to +75.5 ps (24); -42.1 to +24.2 ps (22) (missed) | 22, 24 |
| Clock skew over registers and macro clock pins, routed, SS and FF (project check) | 40 ps | 123.6 ps, 62.7 ps (22); 103.8, 63.8 ps (21) (missed) | 21, 22 |
| Port registers about the mean arrival, routed, SS and FF (project check) | within 30 ps | 35.1 ps (missed), 26.3 ps (22); 40.0 ps (missed), 29.8 ps (21) | 21, 22 |
| Global route overflow | 0 | 0 | 21, 22, 24 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -32.8 ps, +7.2 ps (24, repaired with 40 ps and 11 ps of margin); -14.3 ps, -3.2 ps (22) | 22, 24 |
| Detailed routing violations | 0 | 0 after the router's seventh pass (22, sixth in 21) and after the ECO's; 0 by sign-off's own checker; 33,090, 10,999 and 10,088 after run 24's first three passes | 21, 22, 24 |
| Setup, `func`, sign-off, routed, SS | >= 0 | -55.0 ps, 120 endpoints, TNS -1,942 ps (22); -52.7 ps, 48 endpoints (21) (missed) | 21, 22 |
| Hold, `func` and `shift`, sign-off, routed, SS / TT / FF | >= 0 | -8.7 / -11.5 / -14.3 ps, 8 / 15 / 54 endpoints (22); -1.7 / -0.9 / -3.0 ps (21) (missed) | 21, 22 |
| Setup, `shift` (scan_clk, 10 ns), SS | >= 0 | +6.456 ns | 22 |
| Clock pin slew at TT (sign-off) | <= 60 ps | 125.6 ps, 20 of 13,416 pins over (22); 113.2 ps, 11 pins (21) (missed) | 21, 22 |
| Port registers about the mean arrival (sign-off), every corner | within 47.2 ps | 35.1 ps at SS (22), 40.0 ps (21) | 21, 22 |
| Liberty slew limit (sign-off), SS / TT / FF | <= 320 ps | 112 / 22 / 38 pins over (22); 75 / 24 / 28 (21) (missed) | 21, 22 |
| LVS (traced metal to cell pins) | clean | clean: 0 shorts, no net open | 21, 22 |
| DRC (the flow's KLayout deck) | clean | 0 markers in rules that stock blocks don't break, on the 63 of 315 windows that the deck ran on; 31,325 markers in 14 rules that stock blocks break too are not judged | 21, 22 |
| Logic equivalence, synthesised to routed netlist | proved | proved (1,102 outputs, 13,416 registers, 1,112 macro inputs; `scan_enable` = 0) | 21, 22 |
| Gate-level simulation, synthesised and routed netlists | all runs pass | 12 of 12 each, from three random starts and all ones | 21, 22 |
| Power, workload at TT | -- | 82.7 mW (macros by their Liberty view: an estimate) | 22 |
| Static IR drop, VDD and VSS | <= 3% per rail | 2.25%, 2.23% | 22 |
| Structure, crossings, placement, macros, grid, SDC, exceptions, parasitics | clean | pass | 21, 22 |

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
overflow, detailed routing without violation, the hold ECO on the routed
database, LVS and DRC clean on the judged rules, the project's four-state,
SLVT, scan-shift (pattern and flop order), skew and floorplan checks, the
`make signoff` target, run once uninterrupted from a clean checkout (run
22), a complete sign-off report of the routed A0 with every miss listed
(runs 21 and 22), every cell named by its unit and every unit held to its
place by a placement fence (run 23), a flow that repeats to the bit through
the tree stage at 8 and 12 threads (run 24), the reason for the fill-unit
mutant's changing verdict (doc/verification.rst), the unit and clock tree
pictures (`make pictures`), and the B0 scripts with the pin comparison.

Open: closure of A0 to SIGNOFF PASS, with run 24 to be signed off and the
items of the sign-off section below, and the B0 stepping, its hand-off views
and the release. The design is not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

Run 22's `make signoff FLOW_CORES=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`
ran from a clean clone of `3a74bbf` to its end in 2 h 3 min, with no stop:
synthesis to the end of the tree 27 minutes, global routing 15.5, detailed
routing 26.5 (the router 23, seven passes to no violation, 11.9 GB at the
peak), the hold ECO 27 (45 buffers on 37 pins, the whole design routed
again in 20 minutes to no violation), GDS and hand-off views 4.5, `signoff
run` 20 minutes on 8 threads and the project's checks 3. Its sign-off
failed only on three rows of signoff/pending that no longer matched a
failing item (routing, LVS shorts and DRC rules, which now pass), as run
21's had. With those rows removed, `signoff run` of commit `522f4e9` on run
22's build gave **SIGNOFF OPEN**: 25 checks passed, and slack, clocks and
electrical are open, each failing item on signoff/pending; frozen, antenna,
rebuilt, levels, faults and record were not applicable (the run wrote
runs/signoff.csv). The project's skew check missed at both
corners and its port register spread at SS; its scan shift, four-state,
SLVT and floorplan checks passed.

Run 24's `make signoff FLOW_CORES=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`
of commit `5e0be8e` started from a clean clone beside other work
on the machine. Synthesis to the end of the tree took 51 minutes (global
placement 36 of them) and the global-route stage 43. Its router's first
three passes left 33,090, 10,999 and 10,088 violations (run 20's: 20,559,
2,887 and 2,287), and the run was stopped after the router's pass 10 with
2,225 left (runs/r24_signoff_fences.rst).

Worst slack of run 22's sign-off, by mode and corner (ns; setup, hold):

| Mode | SS | TT | FF |
|---|---|---|---|
| `func` (core_clk, 0.943 ns) | -0.0550, -0.0087 | +0.1010, -0.0115 | +0.1382, -0.0143 |
| `shift` (scan_clk, 10 ns) | +6.4558, -0.0087 | +6.5863, -0.0115 | +6.6611, -0.0143 |

Run 21's (ns): `func` SS -0.0527 / -0.0017, TT +0.0884 / -0.0009, FF
+0.1248 / -0.0030; `shift` SS +6.4529 / -0.0017, TT +6.5854 / -0.0009, FF
+6.6602 / -0.0030.

Open items, by class:

- Timing (sign-off, routed, run 22): setup -55.0 ps at SS on 120
  endpoints, all at slice 3's tag entry clock gates and data macros, whose
  registers and gates stood in other slices' columns and hung on their
  branches (run 22's worst path was launched at 632 ps through
  `clock_branch_3` and captured at 432 ps at a gate on `clock_branch_1`).
  The fences of run 23 put every slice in its own column; run 24's routed
  timing is not yet signed. At the end of run 24's global-route stage the
  worst setup path (-32.8 ps) runs from `l2_req_ready`, whose budget leaves
  428 ps, through the request queue's pop in the fill unit (180 ps) into
  slice 3's `waiting` registers, whose clock arrives 46 ps ahead of the
  mean; the repair at 40 ps of margin could not mend it. Hold -14.3 ps at
  FF on 54 endpoints in run 22, all `l2_fill_data` into the fill unit's
  refill data register, which its gate's three buffer levels clock 62 ps
  after the input's reference (doc/physical.rst, Hold ECO); run 24's
  global-route stage repairs hold with 11 ps of margin (+7.2 ps at its
  end). Liberty slew over 320 ps on 112 pins at SS (run 22).
- Clock tree: clock pin slew up to 125.6 ps at TT against 60 ps (20 pins,
  run 22), where balance chains ended in a `BUFx2`, which is now a `BUFx4`;
  skew over registers 55.0 / 43.2 ps at the end of run 24's global-route
  stage (95.3 / 54.3 ps in run 22), and 123.6 / 62.7 ps routed over
  registers and macro clock pins in run 22 (SS / FF), against 40 ps. Run
  24's macros came up to 75.5 ps after the registers' mean at the end of
  its global-route stage: each macro's clock pin hangs on the nearest tree
  net and is delayed by a chain of 6 to 13 buffers, whose delay the balance
  misjudges. Port registers 35.1 ps from the mean at SS in run 22 against
  the project's 30 ps (sign-off's own port budget of 47.2 ps passes).
  Clock nets are given M4 to M7 in global routing and the tree is estimated
  on M5, yet 29.0 of run 22's 65.5 mm of routed clock wire lie on M2 and M3
  (runs/clock_tree.png); where the router takes them there was not traced.
- Repeatability: runs 21 and 22 parted in the tree stage, where the
  placer's mirroring takes nets of equal wire length in the order of their
  addresses in memory. The flow no longer mirrors, and a trial at 8 threads
  and run 24 at 12 threads, from the same commit's content, gave
  byte-identical databases from global placement through the end of the
  tree stage (`cts.odb`). The later stages were not compared.
- Placement: since run 23 every cell carries its unit's name and global
  placement holds each unit in its fence (doc/physical.rst, Placement), so
  every slice's cells stand in its own column. The wire length rose by 9%
  and the cell area at the end of the global-route stage by 11% to 12%
  (run 23). The slice fence is the channel alone, whose rows came out up to
  98% full at the end of run 24's global-route stage (run 22's channels
  held 22% to 70% over their full width against run 24's 45% to 77%), and
  run 24's router converged far more slowly than run 22's (2,225 violations
  after 10 passes against 0 after seven); a slice fence that also takes
  the band area beside its channel is the next change to try.
- Function: a mutant of the fill unit's reset term (`fill_valid` loaded
  during reset) survived the bench in run 21 and in the CI dry run of
  `c08d08f`, and was proved equivalent in runs 12, 18 and 22 and the CI dry
  run of `522f4e9`. Sign-off's first proof of it runs under a processor-time
  limit of 19 s and took 18.8 to 20.9 s on a loaded machine, so the verdict
  depends on the load; when it stops, a second proof with the clock gates
  cut out finds a difference in frame 7. That trace needs gated clocks to
  rise without `clk` and starts from a state that no reset reaches, so the
  mutant changes no output of the block (doc/verification.rst, Fill-unit
  reset mutant). The mutant count passes either way (29 of 30 against 26).
- B0: the scripts are written (flow/b0.mk, signoff/cluster_icache_b0.toml,
  doc/physical.rst, B0 revision) and were tried through the tree stage on
  run 22's database (run 25, runs/r25_b0_trial.rst: pins compared with
  `FIGURE pins_moved 0`, north band 65.6% used on the global routes against
  59.6%, no overflow). B0 has not been routed or signed off, and the hand-off
  views of both revisions, the integration notes and the release are not
  done.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are typed;
  scripts/power_sources.tcl prints them from a database and
  `make check-power-sources` compares (it reproduced all 140 of run 22), but
  `make signoff` does not yet run that check; the sign-off configuration names the synthesised
  netlist by its path in build/, not through `flow`; the fakeram has no
  layout on this machine, so the macros are empty cells in any GDS;
  the DRC deck runs on 63 of the die's 315 windows, drawn by sign-off, so
  252 windows were not checked;
  flow/clock_balance.tcl walks the tree in two procedures of the same shape;
  the route stage stops after twenty passes and leaves what remains as
  misses; the ECO routes the whole design again (21 minutes) since a router
  pass on the changed nets alone stopped with DRT-1231; the scan check
  compares the inversion parity of each flop, not its inversion count; no
  flow stage reads the netlist it writes back in, so a netlist that no
  Verilog reader takes is first found in sign-off; synthesis with the
  hierarchy kept maps 12,279 `INVx1` against 2,998 flat, which was not
  looked into; the placer's fences can't be removed from a database, so
  global placement runs on a copy in a session of its own; the router's
  first pass left 33,090 violations in run 24 against 20,559 in run 20.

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
| `make pictures` | the cells coloured by unit and slice, and the clock tree's routed wires, from the same database |
| `make pin-table`, `make pins-test` | the pin table of a database (`PINS_DB`), and the pin comparison seen to fail on damaged copies of it |
| `make b0-floorplan` to `b0-gds`, `b0-pins`, `b0-congestion`, `b0-signoff-run` | the B0 stages from A0's final netlist and database (`B0_FROM`, default build/flow) into build/b0 |
| `make check-power-sources` | the `[power]` feed points of each configuration against those printed from its routed database |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
