# cluster_icache

`cluster_icache` is the instruction cache of one GPU processing cluster. Four
fetch ports share four cache slices of 8 KB, each slice with two
`fakeram_256x128` data macros, and a line lives in exactly one slice, chosen by
its low line-address bits. A request crossbar with an age-fair arbiter per
slice, a return crossbar into four 256-bit response ports and a fill unit on
the L2 channel sit around the slices. The block is one flat ASAP7 level with
one clock at 943 ps (1.06 GHz), built with OpenROAD-flow-scripts synthesis and
the project's own Tcl stages.

![cluster_icache after the clock tree, run 7](runs/layout.png)

The picture is the database of run 7 after scan stitching, the clock tree and
its branch balance, made by `make picture` (scripts/layout_picture.sh). The
five light blocks are the eight macros, whose backs touch between
neighbouring slices, and the slice logic fills the four channels between
them.

## Targets and results

The function figures come from run F4 and the CI dry runs of commits `6fba1c3`
and `618b6cb`, the layout figures from run 7 (`make signoff` on a clean clone,
RTL `c97ea3d`, tree stage of commit `821da90`, global-route stage of commit
`618b6cb` after earlier starts with `1b3f54d`, `6fba1c3` and `85ff247`)
unless the Run column names another run.
The runs are described in runs/. This is a flat block, so flat timing is its
sign-off timing. Flow figures are the flow's own, with the flow SDC
(`scan_enable` free) and estimated parasitics, not sign-off figures.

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
| Utilisation of the macro-free core | 50% | 49.96% planned; 54.9% after the tree, 58.1% after global routing (hold and delay buffers, missed) | run 7 |
| Aspect ratio, west to east | about 1.5:1 | 1.500 (204.066 x 136.080 um core) | run 7 |
| A0 die area | fixed at RTL freeze | 29,257.4 um2 (208.386 x 140.400 um) | run 7 |
| SLVT share | <= 32% of cells | 15.3% synthesis, 9.2% placed | run 2, project check |
| Scan chains, balanced, shift simulation | 8 chains within one flop | 8 chains of 1,677 flops, 8 of 8 pass | run 3, project check |
| Clock skew, SS and FF (flow estimate after the tree) | 40 ps | 48.6 ps (missed), 30.2 ps | run 7 |
| Port registers about the mean arrival, SS and FF | within 30 ps | -15.2 to +22.6 ps, -12.5 to +13.5 ps | run 7 |
| Clock skew on the global routes before repair, SS and FF | 40 ps | 73.7 ps, 58.9 ps (missed) | run 7 |
| Port registers about the mean on the global routes before repair, SS and FF | within 30 ps | -22.2 to +48.8 ps, -15.8 to +36.5 ps (missed) | run 7 |
| Port registers about the mean at the end of the global-route stage, SS and FF | within 30 ps | -17.3 to +25.3 ps, -12.9 to +22.6 ps | run 7 |
| Global route overflow | 0 | 0 | run 7 |
| Setup at the end of the global-route stage, flow SDC, SS | >= 0 | -44.5 ps, TNS -131 ps (missed; +0.17 ps before the scan-link buffers) | run 7 |
| Hold at the end of the global-route stage, flow SDC, FF | >= 0 | -32.2 ps, TNS -2,440 ps (missed) | run 7 |
| Clock skew at the end of the global-route stage, SS and FF | 40 ps | 89.7 ps, 79.1 ps (missed) | run 7 |
| Setup and hold, `func` and `shift`, SS and FF, routed | >= 0 | not yet measured | -- |
| Static IR drop | <= 3% per rail | not yet measured | -- |
| DRC, LVS | clean | not yet measured | -- |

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
overflow, the project's four-state, SLVT and scan-shift checks, and the
`make signoff` target.

Open: see the sign-off section below. The design is not signed off.

## Sign-off

The sign-off is the machine's `signoff` command, configured in
signoff/cluster_icache.toml with the specification's limits in
signoff/cluster_icache.limits.toml. Only SIGNOFF PASS is signed off. No
complete sign-off run of a routed A0 exists yet, so signoff/pending does not
exist either: every check after the function group is open until one has run.

Run 7, the first `make signoff` from a clean clone, completed the
global-route stage on its fifth start and was stopped in detailed routing
(runs/r07_first_full_pass.rst). Its open items, by class:

- Clock tree: the skew after the tree is 48.6 ps at SS against 40 ps, and on
  the global routes 73.7 ps at SS and 58.9 ps at FF before repair (89.7 and
  79.1 ps at the end of the stage), with port registers up to +48.8 ps from
  the mean at SS against 30 ps before repair. One leaf of slice 0's output
  register sits behind a long clock wire (214 ps of slew) and sets the latest
  arrival. The plan's trunk along the south band is not built as such
  (doc/physical.rst, Clock tree).
- Timing at the end of the global-route stage (flow SDC and parasitics):
  setup -44.5 ps at SS after the 7,243 scan-link hold buffers and their
  legalisation (+0.17 ps before them), hold -32.2 ps at FF on paths that are
  not scan links. The resizer's hold repair on the global routes did not
  converge at single scan inputs and is no longer run there, so functional
  hold is repaired only after the tree.
- Utilisation: 58.1% of the macro-free core at the end of the global-route
  stage, against the 50% that the outline was sized for, from about 14,000
  hold buffers and 1,100 clock delay buffers.
- Not yet run on a routed database: detailed routing, antenna repair after
  routing, fill, GDS, hand-off views, the complete `signoff run` (timing in
  `func` and `shift` at SS and FF, layout, power, IR, DRC, LVS, gate-level
  simulation, equivalence), the skew and scan-shift checks on the routed
  database, and B0.
- Weaknesses: the power feed points in signoff/cluster_icache.toml are typed
  for the A0 outline; check_floorplan prints its own table rather than
  sign-off figures; the scan check does not compare flop order with the chain
  file; the fakeram has no layout on this machine, so the macros are empty
  cells in any GDS; the scan-link hold step is written both in flow/cts.tcl
  and in flow/scan_hold.tcl, and flow/clock_balance.tcl walks the tree in two
  procedures of the same shape. Both folds were made and taken back, so that
  run 7 could resume with the tree stage it had run.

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
