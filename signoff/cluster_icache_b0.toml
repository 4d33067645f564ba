include = "signoff/cluster_icache.limits.toml"
name = "cluster_icache_b0"
design = "design.json"

# B0's build folder, and A0's, whose final layout B0 starts from. A trial
# elsewhere is judged with -D flow=FOLDER -D a0=FOLDER.
[vars]
flow = "build/b0"
a0 = "build/flow"

[files]
synth = "$a0/results/1_synth.v"
odb = "$flow/eco.odb"
gds = "$flow/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "fakeram_256x128"

# The specification ignores fetch address bits 4 to 0 (a fetch returns a
# whole 256-bit line), so these inputs have no load.
[[allow]]
what = "unread_input"
names = ["fetch0_addr[0]", "fetch0_addr[1]", "fetch0_addr[2]", "fetch0_addr[3]", "fetch0_addr[4]", "fetch1_addr[0]", "fetch1_addr[1]", "fetch1_addr[2]", "fetch1_addr[3]", "fetch1_addr[4]", "fetch2_addr[0]", "fetch2_addr[1]", "fetch2_addr[2]", "fetch2_addr[3]", "fetch2_addr[4]", "fetch3_addr[0]", "fetch3_addr[1]", "fetch3_addr[2]", "fetch3_addr[3]", "fetch3_addr[4]"]
reason = "fetch address bits 4 to 0 are ignored: a fetch returns a whole line"

# A0's netlist, changed only by sizing and buffering, with A0's pins in
# the same order on each edge
[frozen]
start = "$a0/eco.odb"
keep = ["ports", "logic", "pin_order"]

# b0 outline (208.386 x 133.110 um), A0's die less the B0 strip
[[goal]]
figure = "die_area_um2"
max = 27738.3

# committed hand-off views, held to the ones just built (make views)
[[rebuilt]]
committed = "views/b0/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "views/b0/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "views/b0/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/b0/*.csv"
built = "$flow/handoff/*.csv"

# printed by scripts/power_sources.tcl from the routed database:
# every second M7 strap of each net, points 20 um apart along it
[power]
sources.VDD = [
  ["M7", 6.204, 10.0], ["M7", 6.204, 30.0], ["M7", 6.204, 50.0], ["M7", 6.204, 70.0], ["M7", 6.204, 90.0], ["M7", 6.204, 110.0], ["M7", 6.204, 130.0],
  ["M7", 27.804, 10.0], ["M7", 27.804, 30.0], ["M7", 27.804, 50.0], ["M7", 27.804, 70.0], ["M7", 27.804, 90.0], ["M7", 27.804, 110.0], ["M7", 27.804, 130.0],
  ["M7", 49.404, 10.0], ["M7", 49.404, 30.0], ["M7", 49.404, 50.0], ["M7", 49.404, 70.0], ["M7", 49.404, 90.0], ["M7", 49.404, 110.0], ["M7", 49.404, 130.0],
  ["M7", 71.004, 10.0], ["M7", 71.004, 30.0], ["M7", 71.004, 50.0], ["M7", 71.004, 70.0], ["M7", 71.004, 90.0], ["M7", 71.004, 110.0], ["M7", 71.004, 130.0],
  ["M7", 92.604, 10.0], ["M7", 92.604, 30.0], ["M7", 92.604, 50.0], ["M7", 92.604, 70.0], ["M7", 92.604, 90.0], ["M7", 92.604, 110.0], ["M7", 92.604, 130.0],
  ["M7", 114.204, 10.0], ["M7", 114.204, 30.0], ["M7", 114.204, 50.0], ["M7", 114.204, 70.0], ["M7", 114.204, 90.0], ["M7", 114.204, 110.0], ["M7", 114.204, 130.0],
  ["M7", 135.804, 10.0], ["M7", 135.804, 30.0], ["M7", 135.804, 50.0], ["M7", 135.804, 70.0], ["M7", 135.804, 90.0], ["M7", 135.804, 110.0], ["M7", 135.804, 130.0],
  ["M7", 157.404, 10.0], ["M7", 157.404, 30.0], ["M7", 157.404, 50.0], ["M7", 157.404, 70.0], ["M7", 157.404, 90.0], ["M7", 157.404, 110.0], ["M7", 157.404, 130.0],
  ["M7", 179.004, 10.0], ["M7", 179.004, 30.0], ["M7", 179.004, 50.0], ["M7", 179.004, 70.0], ["M7", 179.004, 90.0], ["M7", 179.004, 110.0], ["M7", 179.004, 130.0],
  ["M7", 200.604, 10.0], ["M7", 200.604, 30.0], ["M7", 200.604, 50.0], ["M7", 200.604, 70.0], ["M7", 200.604, 90.0], ["M7", 200.604, 110.0], ["M7", 200.604, 130.0],
]
sources.VSS = [
  ["M7", 4.860, 10.0], ["M7", 4.860, 30.0], ["M7", 4.860, 50.0], ["M7", 4.860, 70.0], ["M7", 4.860, 90.0], ["M7", 4.860, 110.0], ["M7", 4.860, 130.0],
  ["M7", 26.460, 10.0], ["M7", 26.460, 30.0], ["M7", 26.460, 50.0], ["M7", 26.460, 70.0], ["M7", 26.460, 90.0], ["M7", 26.460, 110.0], ["M7", 26.460, 130.0],
  ["M7", 48.060, 10.0], ["M7", 48.060, 30.0], ["M7", 48.060, 50.0], ["M7", 48.060, 70.0], ["M7", 48.060, 90.0], ["M7", 48.060, 110.0], ["M7", 48.060, 130.0],
  ["M7", 69.660, 10.0], ["M7", 69.660, 30.0], ["M7", 69.660, 50.0], ["M7", 69.660, 70.0], ["M7", 69.660, 90.0], ["M7", 69.660, 110.0], ["M7", 69.660, 130.0],
  ["M7", 91.260, 10.0], ["M7", 91.260, 30.0], ["M7", 91.260, 50.0], ["M7", 91.260, 70.0], ["M7", 91.260, 90.0], ["M7", 91.260, 110.0], ["M7", 91.260, 130.0],
  ["M7", 112.860, 10.0], ["M7", 112.860, 30.0], ["M7", 112.860, 50.0], ["M7", 112.860, 70.0], ["M7", 112.860, 90.0], ["M7", 112.860, 110.0], ["M7", 112.860, 130.0],
  ["M7", 134.460, 10.0], ["M7", 134.460, 30.0], ["M7", 134.460, 50.0], ["M7", 134.460, 70.0], ["M7", 134.460, 90.0], ["M7", 134.460, 110.0], ["M7", 134.460, 130.0],
  ["M7", 156.060, 10.0], ["M7", 156.060, 30.0], ["M7", 156.060, 50.0], ["M7", 156.060, 70.0], ["M7", 156.060, 90.0], ["M7", 156.060, 110.0], ["M7", 156.060, 130.0],
  ["M7", 177.660, 10.0], ["M7", 177.660, 30.0], ["M7", 177.660, 50.0], ["M7", 177.660, 70.0], ["M7", 177.660, 90.0], ["M7", 177.660, 110.0], ["M7", 177.660, 130.0],
  ["M7", 199.260, 10.0], ["M7", 199.260, 30.0], ["M7", 199.260, 50.0], ["M7", 199.260, 70.0], ["M7", 199.260, 90.0], ["M7", 199.260, 110.0], ["M7", 199.260, 130.0],
]
