# Ribble-FLP sign-off limits

kind = "block"
kit = "asap7"

# Planned size after synthesis, corrected from about 50,000 to the
# synthesized count with several messages per slot
cells = 100000

[limits]
# 3% at 1.25 times full-load power, scaled to the workload's power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power when accessed every cycle, as at full load. Power and the
# static IR drop are judged at the slow corner, where every target stands.
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 1.5, fakeram7_128x64 = 0.8 }

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Beat port from the link adapter
[[timing.port]]
name = "beat_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.4]

# Queue ports
[[timing.port]]
name = "q*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]

# One beat per cycle without bubbles, from the full-load workload
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# Beat at the pins to its first message at a queue port, queue empty
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at the RTL freeze: a die of 292.464 x 226.800 um around a core of
# 288.144 x 222.480 um, from 48% starting utilization at 1.3 to 1
[[goal]]
figure = "die_area_um2"
max = 66331
