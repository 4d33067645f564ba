# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![placed cluster_icache](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column, on commit `bdca97c`
(RTL) unless a row says otherwise. The runs are described in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | >= 4,000 fetches per 1,000 cycles | 4,000 | F2 (`bench_fetches_per_kcycle`) |
| Latency, uncontended, request pin to response pin | <= 7 cycles | 6 | F2 (`bench_latency_cycles`) |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 5 survivors | F2 |
| Cells after synthesis | about 50,000 planned (limit file: 100,000) | 36,863 | run 2 |
| `LINES_PER_SLICE` | 32 or 64 | 64 | r00 |
| Setup, `func`, SS, placed, ideal clock | WNS >= -47 ps at placement | +4.7 ps, TNS 0 | run 2 |
| Global route overflow, placed database | 0 | 0 | run 2 |
| Utilisation of the macro-free core | 50% | 47.4% after placement | run 2 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.12 x 136.08 um core) | run 2 |
| Clock skew, port registers about the mean | 40 ps, 30 ps | not yet measured (no clock tree) | -- |
| Setup and hold, `func` and `shift`, SS and FF, routed | >= 0 | not yet measured | -- |
| SLVT share | <= 32% of cells | not yet measured | -- |
| Static IR drop | <= 3% per rail | not yet measured | -- |
| DRC, LVS | clean | not yet measured | -- |

## Status

Closed: the specification, the interface specification and the design review
table (doc/), the protocol model check (`make model`), the reference model and
the testbench, the full RTL at `LINES_PER_SLICE` = 64, the constraints of both
modes, and the flow through placement, with placed timing met at the slow
corner with ideal clocks.

Open: scan chain stitching, the clock tree, routing, GDS, the hand-off views
and a complete sign-off run, the project's own checks (four-state simulation,
scan shift, SLVT share, skew), coverage, RTL freeze and the A0 outline, and
then B0. The design is not signed off. Five mutants survive in run F2 and are
listed in runs/r03_mutant_baseline.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`, default /opt/orfs/flow)
with yosys and openroad, the ASAP7 platform that ships with it, Verilator and
Icarus Verilog, and, for `make model` only, rumur from Debian's packages.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants, the flow through global placement with its checks, and the early sign-off run |
| `make bench` | `signoff run` of lock, design and bench |
| `make model` | the protocol models in rumur (outside CI) |
| `make synth`, `floorplan`, `pdn`, `global`, `place` | the flow stages, each saving a database in build/flow |
| `make check-floorplan` | floorplan and scan targets on the placed database |

build/ may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.
