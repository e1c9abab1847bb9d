# Constraints that lean on this machine, on a missing port and on the
# slow library

set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 400 -clock core_clk -max [get_ports beat_data_missing]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ring_clk]
