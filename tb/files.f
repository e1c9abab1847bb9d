macros/flp_sram_fault_pkg.sv
macros/fakeram7_128x64.sv
macros/fakeram7_64x256.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/flp_bist.sv
rtl/flp_clock_gate.sv
rtl/flp_clock_mux.sv
rtl/flp_config.sv
rtl/flp_crossbar.sv
rtl/flp_crossbar_control.sv
rtl/flp_descriptor_table.sv
rtl/flp_framer.sv
rtl/flp_match_table.sv
rtl/flp_queue.sv
rtl/flp_reset_sync.sv
rtl/flp_ring_node.sv
rtl/flp_sram_bank.sv
rtl/flp_sram_desc.sv
rtl/flp_sync.sv
rtl/ribble_flp.sv
model/flp_model_pkg.sv
tb/ribble_flp_tb.sv
