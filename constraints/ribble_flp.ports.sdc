# Ribble-FLP ports

# Drive every input from a BUFx4, the neighbour's port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output with a BUFx4 input and 25 um of wire
set_load 5 [all_outputs]

# Limit the output edges. An 80 ps edge costs the neighbour's BUFx4 about
# 20 ps over a sharp one at the slow corner, inside its 500 ps budget.
set_max_transition 80 [all_outputs]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival $ring_port_clock]

# Budget the beat port
set beat_inputs [get_ports {beat_valid beat_first beat_data*}]
set_input_delay {*}$core_outside -max 400 $beat_inputs
set_input_delay {*}$core_outside -min 0 $beat_inputs

# Budget the queue ports
set queue_inputs [get_ports q*_ready]
set_input_delay {*}$core_outside -max 500 $queue_inputs
set_input_delay {*}$core_outside -min 0 $queue_inputs
set queue_outputs [get_ports {q*_valid q*_data* q*_action* q*_offset*}]
set_output_delay {*}$core_outside -max 500 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# Budget the register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Give the memory test pins the queue ports' 500 ps. They come from and go
# to the chiplet's test controller, which runs on core_clk.
set_input_delay {*}$core_outside -max 500 [get_ports bist_start]
set_input_delay {*}$core_outside -min 0 [get_ports bist_start]
set_output_delay {*}$core_outside -max 500 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]

# Budget the scan chain ends
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Bound each raw reset to one core period from its pin to its synchronizer.
# Assertion is asynchronous and release passes two flops, so the bound only
# keeps the skew between the two flops small.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]

# Drop the core reset's hold check, because its release is resynchronized
set_false_path -hold -from [get_ports core_rst_n]

# Bound the ring reset to one core period from its pin, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]

# Drop the ring reset's hold check, because its release is resynchronized
set_false_path -hold -from [get_ports ring_rst_n]
