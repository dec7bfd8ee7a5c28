# Top sign-off

include = "signoff/ludhiana_rxa.limits.toml"
design = "designs/ludhiana_rxa.json"

[files]
synth = "build/ludhiana_rxa/1_synth.v"
def = "build/ludhiana_rxa/6_final.def"
gds = "build/ludhiana_rxa/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ludhiana_rxa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ludhiana_rxa.shift.sdc"]

# Power
# The supply enters at flip-chip bumps 50 um apart for each rail, in rows at
# y = 25 and 75 um, VDD on the M9 straps at x = 8.08 + 50i um and VSS at
# x = 30.08 + 50i um. Each bump lands on its strap over about 12 um, which
# three feed points stand for.
[power]
sources.VDD = [
  ["M9", 8.08, 19.0], ["M9", 8.08, 25.0], ["M9", 8.08, 31.0], ["M9", 8.08, 69.0], ["M9", 8.08, 75.0], ["M9", 8.08, 81.0],
  ["M9", 58.08, 19.0], ["M9", 58.08, 25.0], ["M9", 58.08, 31.0], ["M9", 58.08, 69.0], ["M9", 58.08, 75.0], ["M9", 58.08, 81.0],
  ["M9", 108.08, 19.0], ["M9", 108.08, 25.0], ["M9", 108.08, 31.0], ["M9", 108.08, 69.0], ["M9", 108.08, 75.0], ["M9", 108.08, 81.0],
  ["M9", 158.08, 19.0], ["M9", 158.08, 25.0], ["M9", 158.08, 31.0], ["M9", 158.08, 69.0], ["M9", 158.08, 75.0], ["M9", 158.08, 81.0],
  ["M9", 208.08, 19.0], ["M9", 208.08, 25.0], ["M9", 208.08, 31.0], ["M9", 208.08, 69.0], ["M9", 208.08, 75.0], ["M9", 208.08, 81.0],
  ["M9", 258.08, 19.0], ["M9", 258.08, 25.0], ["M9", 258.08, 31.0], ["M9", 258.08, 69.0], ["M9", 258.08, 75.0], ["M9", 258.08, 81.0],
  ["M9", 308.08, 19.0], ["M9", 308.08, 25.0], ["M9", 308.08, 31.0], ["M9", 308.08, 69.0], ["M9", 308.08, 75.0], ["M9", 308.08, 81.0],
  ["M9", 358.08, 19.0], ["M9", 358.08, 25.0], ["M9", 358.08, 31.0], ["M9", 358.08, 69.0], ["M9", 358.08, 75.0], ["M9", 358.08, 81.0],
  ["M9", 408.08, 19.0], ["M9", 408.08, 25.0], ["M9", 408.08, 31.0], ["M9", 408.08, 69.0], ["M9", 408.08, 75.0], ["M9", 408.08, 81.0],
  ["M9", 458.08, 19.0], ["M9", 458.08, 25.0], ["M9", 458.08, 31.0], ["M9", 458.08, 69.0], ["M9", 458.08, 75.0], ["M9", 458.08, 81.0],
  ["M9", 508.08, 19.0], ["M9", 508.08, 25.0], ["M9", 508.08, 31.0], ["M9", 508.08, 69.0], ["M9", 508.08, 75.0], ["M9", 508.08, 81.0],
  ["M9", 558.08, 19.0], ["M9", 558.08, 25.0], ["M9", 558.08, 31.0], ["M9", 558.08, 69.0], ["M9", 558.08, 75.0], ["M9", 558.08, 81.0],
  ["M9", 608.08, 19.0], ["M9", 608.08, 25.0], ["M9", 608.08, 31.0], ["M9", 608.08, 69.0], ["M9", 608.08, 75.0], ["M9", 608.08, 81.0],
  ["M9", 658.08, 19.0], ["M9", 658.08, 25.0], ["M9", 658.08, 31.0], ["M9", 658.08, 69.0], ["M9", 658.08, 75.0], ["M9", 658.08, 81.0],
  ["M9", 708.08, 19.0], ["M9", 708.08, 25.0], ["M9", 708.08, 31.0], ["M9", 708.08, 69.0], ["M9", 708.08, 75.0], ["M9", 708.08, 81.0],
  ["M9", 758.08, 19.0], ["M9", 758.08, 25.0], ["M9", 758.08, 31.0], ["M9", 758.08, 69.0], ["M9", 758.08, 75.0], ["M9", 758.08, 81.0],
]
sources.VSS = [
  ["M9", 30.08, 19.0], ["M9", 30.08, 25.0], ["M9", 30.08, 31.0], ["M9", 30.08, 69.0], ["M9", 30.08, 75.0], ["M9", 30.08, 81.0],
  ["M9", 80.08, 19.0], ["M9", 80.08, 25.0], ["M9", 80.08, 31.0], ["M9", 80.08, 69.0], ["M9", 80.08, 75.0], ["M9", 80.08, 81.0],
  ["M9", 130.08, 19.0], ["M9", 130.08, 25.0], ["M9", 130.08, 31.0], ["M9", 130.08, 69.0], ["M9", 130.08, 75.0], ["M9", 130.08, 81.0],
  ["M9", 180.08, 19.0], ["M9", 180.08, 25.0], ["M9", 180.08, 31.0], ["M9", 180.08, 69.0], ["M9", 180.08, 75.0], ["M9", 180.08, 81.0],
  ["M9", 230.08, 19.0], ["M9", 230.08, 25.0], ["M9", 230.08, 31.0], ["M9", 230.08, 69.0], ["M9", 230.08, 75.0], ["M9", 230.08, 81.0],
  ["M9", 280.08, 19.0], ["M9", 280.08, 25.0], ["M9", 280.08, 31.0], ["M9", 280.08, 69.0], ["M9", 280.08, 75.0], ["M9", 280.08, 81.0],
  ["M9", 330.08, 19.0], ["M9", 330.08, 25.0], ["M9", 330.08, 31.0], ["M9", 330.08, 69.0], ["M9", 330.08, 75.0], ["M9", 330.08, 81.0],
  ["M9", 380.08, 19.0], ["M9", 380.08, 25.0], ["M9", 380.08, 31.0], ["M9", 380.08, 69.0], ["M9", 380.08, 75.0], ["M9", 380.08, 81.0],
  ["M9", 430.08, 19.0], ["M9", 430.08, 25.0], ["M9", 430.08, 31.0], ["M9", 430.08, 69.0], ["M9", 430.08, 75.0], ["M9", 430.08, 81.0],
  ["M9", 480.08, 19.0], ["M9", 480.08, 25.0], ["M9", 480.08, 31.0], ["M9", 480.08, 69.0], ["M9", 480.08, 75.0], ["M9", 480.08, 81.0],
  ["M9", 530.08, 19.0], ["M9", 530.08, 25.0], ["M9", 530.08, 31.0], ["M9", 530.08, 69.0], ["M9", 530.08, 75.0], ["M9", 530.08, 81.0],
  ["M9", 580.08, 19.0], ["M9", 580.08, 25.0], ["M9", 580.08, 31.0], ["M9", 580.08, 69.0], ["M9", 580.08, 75.0], ["M9", 580.08, 81.0],
  ["M9", 630.08, 19.0], ["M9", 630.08, 25.0], ["M9", 630.08, 31.0], ["M9", 630.08, 69.0], ["M9", 630.08, 75.0], ["M9", 630.08, 81.0],
  ["M9", 680.08, 19.0], ["M9", 680.08, 25.0], ["M9", 680.08, 31.0], ["M9", 680.08, 69.0], ["M9", 680.08, 75.0], ["M9", 680.08, 81.0],
  ["M9", 730.08, 19.0], ["M9", 730.08, 25.0], ["M9", 730.08, 31.0], ["M9", 730.08, 69.0], ["M9", 730.08, 75.0], ["M9", 730.08, 81.0],
]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rxa_lane"
lef = "build/rxa_lane/views/rxa_lane.lef"
gds = "build/rxa_lane/6_final.gds"
lib = { slow = "build/rxa_lane/views/rxa_lane_SS.lib", typical = "build/rxa_lane/views/rxa_lane_TT.lib", fast = "build/rxa_lane/views/rxa_lane_FF.lib" }

# Lane bench at the top
# Mutants at the top sit in one lane instance each, so this bench takes
# every lane through the search border cases and the lane resets, and both
# ports through a repeated lane number and past the primitive count's top.
[[extra_bench]]
top = "ludhiana_rxa_lanes_tb"
files = ["model/rxa_model_pkg.sv", "model/rxa_lane_model_pkg.sv", "tb/lane_stimulus_pkg.sv", "tb/ludhiana_rxa_lanes_tb.sv"]
plusargs = [
  "+test=lanes +seed=5",
  "+test=search +seed=1 +first=0 +last=15",
  "+test=search +seed=2 +first=16 +last=31",
  "+test=search +seed=3 +first=32 +last=47",
  "+test=search +seed=4 +first=48 +last=63",
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the top's own chains are stitched by placement, so the synthesized netlist has no scan."

# Crossings
[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "ring_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "Raw reset pins of the lanes, sampled only by each lane's own two-stage synchronizers, which the lane's sign-off checks."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Raw reset pins, each sampled by a two-stage synchronizer on its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["*.update_toggle", "*.request", "*.acknowledge"]
reason = "The toggles of the configuration copy and status shadow handshakes."

[[crossing]]
scheme = "qualified"
from = ["*.u_node.lane_enable", "*.u_node.port_enable", "*.u_node.drain_reload"]
reason = "Ring configuration registers of the clock node, copied into core_clk after the synchronized update toggle."

[[crossing]]
scheme = "qualified"
from = ["*.snapshot"]
reason = "Port status and gate state snapshots, held still until the synchronized request toggle lets ring_clk copy them."
