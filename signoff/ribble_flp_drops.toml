# Ribble-FLP sign-off with the drop counters

include = ["signoff/ribble_flp.limits.toml", "signoff/ribble_flp.sources.toml", "signoff/ribble_flp_drops.frozen.toml"]
design = "eco/drop_counters/design.json"

# The constraint audits trace the paths of each of the 1,270 ports of about
# 128,000 placed cells before and after the exceptions, one mode at a time,
# and took more than the 60 minutes of the default time-outs in run s4.
# Alone in run s5, each audit's session took about 69 of the 160 minutes that
# patience 8 gave (the run took 115). A whole run shares the machine with
# them, so the time-outs are now 240 minutes.
patience = 12

# The patched copy's synthesis, against which equivalence proves the
# changed layout, and the layout after the change
[files]
synth = "build/ribble_flp_drops/synth.v"
def = "build/ribble_flp_drops/final.def"
gds = "build/ribble_flp_drops/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/ribble_flp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ribble_flp.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ribble_flp.bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ribble_flp.capture.sdc"]

# Scan capture at the tester's 100 MHz, the clock of the shift, with the
# margins of the other modes
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Memory test pins, on core_clk beside the queue ports
[[timing.port]]
name = "bist_start"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 0.5]

# Scan chain ends, idle in func and bist
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports while shifting, with the ring ports on core_clk
[[timing.port]]
name = "beat_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "q*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# Ports in the capture cycle. The tester drives and strobes every port at
# the shift clock's rate, so they keep the budgets of shift, counted at the
# 10 ns capture period.
[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "beat_*"
modes = ["capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "q*"
modes = ["capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 4.5]

# SRAM macros with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["macros/flp_sram_fault_pkg.sv", "macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/flp_sram_fault_pkg.sv", "macros/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously and released through flp_reset_sync in u_core_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets high while it shifts and captures; the asynchronous synchronizer stages have no scan flop in the kit and stay off the chains"

# Register ring handshake. In capture the test clock mux puts the ring node
# on core_clk, and the capture mode times these paths in full within that
# clock, but the mux leaves both clocks on the ring node's clock pins, so
# the crossing search sees the same crossings as in func.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*"]
to = ["u_config.u_request_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "request toggle from the ring node, taken by flp_sync in u_config"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.answer_toggle*"]
to = ["u_ring_node.u_answer_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "answer toggle from the core, taken by flp_sync in u_ring_node"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage4*"]
to = ["u_ring_node.u_core_reset_sync.stage1*"]
modes = ["func", "bist", "capture"]
reason = "the core's synchronous reset, taken by flp_sync in u_ring_node, which clears the request toggle while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stored_*", "u_ring_node.retracted*"]
modes = ["func", "bist", "capture"]
reason = "request word, held from the toggle's change until the answer; u_config captures it through a clock gate that its synchronized request toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_word*"]
modes = ["func", "bist", "capture"]
reason = "answer word, loaded with the answer toggle and held until the next access; u_ring_node takes it only once its synchronized answer toggle has changed"

# Lockup latch on the last chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the last core flop and the ring domain on the last scan chain; it holds the core flop's data for half a shift cycle"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; scan_en drives their SE pins and the clock gates' SE pins"

# Power at full load in functional mode. The bumps form an array of 6
# columns by 5 rows, 50 um apart, the rails alternating like a checkerboard,
# each fed at one point on the nearest M9 strap of its net.
[power]
mode = "func"

# The frozen table, with the gates that the change removes from the base
# layout, is generated by make eco_frozen (signoff/ribble_flp_drops.frozen.toml)

# The patch's cones hold 1,467 cells on the patched synthesis (1,379
# gates, 80 flops and 8 clock gates), counted before the first layout run
# by scripts/eco_patch.py against f6's synthesis; the layout may add half
# as many again in buffers and repairs
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_moved"
max = 0

# The router also moves neighbouring nets and clock trunks, so the count of
# rerouted nets is recorded without a bound
[[goal]]
figure = "nets_rerouted"

# Release 1.3 replays the change on the new base layout, and bounds its cell
# area and power by the figures predicted before the first layout run
# (specification, "Repair cells and release 1.3"): e5 had 21,736.7 um2 and
# 67.83 mW
[[goal]]
figure = "cell_area_um2"
max = 20800

[[goal]]
figure = "power_mw"
max = 64.7
