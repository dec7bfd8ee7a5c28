# Lane partition sign-off

include = "signoff/rxa_lane.limits.toml"
design = "designs/rxa_lane.json"

[files]
synth = "build/rxa_lane/1_synth.v"
def = "build/rxa_lane/6_final.def"
gds = "build/rxa_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_lane.shift.sdc"]

# Macros
# The lane holds no SRAM, but its bench runs the whole top, whose register
# files need their model.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Lane bench
# The design's own bench runs the whole top. This one drives the lane alone,
# fast enough to take every search offset through the border cases.
[[extra_bench]]
top = "rxa_lane_tb"
files = ["model/rxa_model_pkg.sv", "model/rxa_lane_model_pkg.sv", "tb/lane_stimulus_pkg.sv", "tb/rxa_lane_tb.sv"]
plusargs = [
  "+test=search +seed=1 +first=0 +last=31",
  "+test=search +seed=2 +first=32 +last=63",
  "+test=lock +seed=3",
  "+test=resets +seed=4",
  "+test=lock +seed=5",
]

# Port budgets
# The partition's budgets follow from its place in the top. The rx side
# faces the die's south pins through one buffer, the lane word goes to a
# register in the north band, and the ring crosses one channel to the next
# lane. The constraints give the reasons in full.
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = ["lane_data*", "lane_valid", "lane_start", "lane_phase*", "lane_marker", "lane_number*", "lane_lock", "lane_hunt"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the chains are stitched by placement, so the synthesized netlist has no scan."

# Spare cells
# The spare groups need no [[allow]] entry. Their gates drive no pin and their
# flops feed only the scan chain, so structure finds no constant output or
# unread input in them, and an entry that matches no finding fails.

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Raw reset pins, each sampled by two-stage synchronizers on every clock that it resets."

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.update_toggle", "*.request", "*.acknowledge"]
reason = "The FIFO's Gray write pointer and the toggles of the configuration copy and status shadow handshakes."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.sync_stage[1]"]
reason = "The ring's synchronized reset, taken into core_clk by the configuration copy's two-stage synchronizer, which drops a first sample that the reset may have changed."

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO words, read on core_clk only once the synchronized write pointer shows the entry written."

[[crossing]]
scheme = "other"
from = ["*.ring_threshold", "*.ring_loss_limit", "*.ring_marker_groups"]
to = ["*.first_value"]
reason = "The configuration copy's sample at the first core_clk edge after a core reset, taken with no synchronizer. It goes into force four core cycles later only if neither the synchronized update toggle nor the copy's own synchronized ring reset has moved since. The ring node flips the toggle on the edge that writes the value, so a write that lands on the sampling edge shows in the toggle within three cycles, and the toggle's copy then replaces the sample. A ring reset sets the value without always moving the toggle, but the ring side's synchronized reset falls a ring_clk cycle before it does, so the copy sees the reset within the wait and drops the sample. The unit testbench of the configuration copy treats a sample taken within 30 ps of a change of the ring register as a mix of old and new bits, and checks over writes and ring resets around the first edges that no value goes into force that the ring register held for less than two core periods."

[[crossing]]
scheme = "qualified"
from = ["*.ring_threshold", "*.ring_loss_limit", "*.ring_marker_groups"]
reason = "Ring configuration registers, copied into core_clk after the synchronized update toggle."

[[crossing]]
scheme = "qualified"
from = ["*.snapshot"]
reason = "Status snapshots, held still until the synchronized request toggle lets ring_clk copy them."

# Power goal
# The workload's power at TT, 12.60 mW at release 1.4, less four fifths of
# what the marker search draws outside the hunt. The specification derives
# it (section Power goals).
[[goal]]
figure = "power_mw"
max = 7.37
