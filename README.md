# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache after the clock tree, run 4](runs/layout.png)

The picture is the database of run 4 after scan stitching and the clock tree,
made by `make picture` (scripts/layout_picture.sh). The five light blocks are
the eight macros, whose backs touch between neighbouring slices, and the slice
logic fills the four channels between them.

## Targets and results

The function figures and run 4 come from RTL commit `c97ea3d`, runs 2 and 3
from RTL commit `bdca97c`, whose RTL differs from `c97ea3d` only in the reset
term of the fill unit's L2 request output. The runs are described
in runs/. This is a flat block, so flat timing is its sign-off timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F4 |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F4 |
| Line and branch coverage | 90% | 100%, 100% | F4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | F4 |
| Control outputs known after reset (four-state) | 0 unknown | 0 | project check |
| Cells after synthesis | about 50,000 planned | 36,863 | run 2 |
| `LINES_PER_SLICE` | 32 or 64, nearest 50,000 cells | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | +4.7 ps, TNS 0 | run 2 |
| Global route overflow, placed database | 0 | 0 | run 2 |
| Utilisation of the macro-free core | 50% | 47.4% after placement | run 2 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.12 x 136.08 um core) | run 2 |
| SLVT share | <= 32% of cells | 15.3% synthesis, 9.2% placed | run 2, project check |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops, 8 of 8 pass | run 3, project check |
| Clock skew, SS and FF | 40 ps | 154.5 ps, 79.8 ps (missed) | run 4 |
| Port registers about the mean arrival, SS | within 30 ps | -68.9 to +21.3 ps (missed) | run 4 |
| Setup and hold, `func` and `shift`, SS and FF, routed | >= 0 | not yet measured | -- |
| Static IR drop | <= 3% per rail | not yet measured | -- |
| DRC, LVS | clean | not yet measured | -- |

## Status

Closed: the specification, the interface specification and the design review
table (doc/), the protocol model check (`make model`), the reference model and
the testbench, the full RTL at `LINES_PER_SLICE` = 64, the constraints of both
modes, the flow through placement with placed timing met at the slow corner
with ideal clocks, and the project's four-state, SLVT and scan-shift checks.

Open: the clock tree (run 4 has 154.5 ps of skew against 40 ps, and timing
collapsed on the global routes of run 3), detailed routing, GDS, the hand-off
views and a complete sign-off run, RTL freeze and the A0 outline, and then B0.
The flow stages from scan to GDS and the `signoff-run` target exist, but
detailed routing, GDS, hand-off and `signoff-run` have not completed a run. The design is not signed off. One mutant survives
because no test at the ports can reach it (runs/r04_reset_fault.rst).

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
| `make synth`, `floorplan`, `pdn`, `global`, `place` | the flow stages, each saving a database in build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make checks` | the project's own checks: four-state reset, SLVT share, scan shift, skew |
| `make picture` | the layout picture, from the database after the clock tree |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
