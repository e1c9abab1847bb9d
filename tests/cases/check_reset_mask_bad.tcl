# Ring reset bound to 50 ps from its pin

set_max_delay 50 -ignore_clock_latency -from [get_ports ring_rst_n]
