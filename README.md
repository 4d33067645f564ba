# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache routed, run 8](runs/layout.png)

The picture is run 8's routed database (`final.odb`, after detailed routing
and fill, before the hold ECO), made by `make picture PICTURE_DB=...`
(scripts/layout_picture.sh). The light blocks are the eight macros in their
row across the middle; the logic lies in the north and south bands and the
east column.

## Targets and results

Figures name their run; the runs are described in runs/ (runs/runs.rst).
Run 8 is `make signoff` on a clean clone of commit `c78e84f` (RTL `c97ea3d`),
resumed at detailed routing with the scripts of `c7bf846` and `8137f68`
(runs/r08_routed_signoff.rst); its flow figures through global routing equal
run 7's. Sign-off figures come from `signoff run` on run 8's routed database
before the hold ECO (build folder of the clone, `-D flow=...`, see the
sign-off section). The function figures come from run F4 and the CI dry runs.
This is a flat block, so flat timing is its sign-off timing. Flow figures
are the flow's own, with the flow SDC (`scan_enable` free) and estimated
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F4, CI |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F4, CI |
| Line and branch coverage | 90% | 100%, 100% | F4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | F4 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | project check |
| Cells after synthesis | about 50,000 planned | 36,863 | run 2 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | +4.7 ps, TNS 0 | run 2 |
| Utilisation of the macro-free core | 50% | 49.96% planned; 54.9% after the tree, 58.1% after global routing (hold and delay buffers, missed) | runs 7, 8 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | run 7 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um) | run 7 |
| SLVT share | <= 32% of cells | 15.3% synthesis, 9.2% placed | run 2, project check |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops, 8 of 8 pass | run 3, project check |
| Clock skew, SS and FF (flow estimate after the tree) | 40 ps | 48.6 ps (missed), 30.2 ps | runs 7, 8 |
| Port registers about the mean arrival after the tree, SS and FF | within 30 ps | -15.2 to +22.6 ps, -12.5 to +13.5 ps | runs 7, 8 |
| Clock skew on the global routes before repair, SS and FF | 40 ps | 73.7 ps, 58.9 ps (missed) | runs 7, 8 |
| Global route overflow | 0 | 0 | runs 7, 8 |
| Setup and hold at the end of the global-route stage, flow SDC | >= 0 | -44.5 ps (TNS -131 ps), -32.2 ps (TNS -2,440 ps), missed | runs 7, 8 |
| Clock skew at the end of the global-route stage, SS and FF | 40 ps | 89.7 ps, 79.1 ps (missed) | runs 7, 8 |
| Detailed routing violations | 0 | @DRV@ | run 8 |
@SIGNOFF_ROWS@

## Status

RTL freeze: the RTL is frozen at commit `c97ea3d` (rtl/ unchanged since), and
the A0 outline is fixed at a core of 204.066 x 136.080 um and a die of
208.386 x 140.400 um, **29,257.4 um2** (doc/specification.rst, Floorplan). A
later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the interface specification and the design review
table (doc/), the protocol model check (`make model`), the reference model and
the testbench with the directed cases of the second plan review (R10 to R13),
the full RTL at `LINES_PER_SLICE` = 64, the constraints of both modes, scan
stitching, the clock tree with its branch balance, global routing without
overflow, the project's four-state, SLVT and scan-shift checks, the
`make signoff` target, and a first routed database of A0 with its GDS and a
complete sign-off run on it.

Open: see the sign-off section below. The design is not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off.

@SIGNOFF_TEXT@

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
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan shift, skew |
| `make picture` | the layout picture, from a database (`PICTURE_DB`, default the routed one after the hold ECO) |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
