# Scan settings

set scan_chain_count 16

# Scan twins of the plain flops
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Flops left off the chains, as regular expressions with the reason
set scan_exclude {
  {\.stage1(\[[0-9]+\])?\$} {first stage of a synchronizer, which samples an asynchronous input}
  {^u_(core|ring)_reset\.stage2\$} {asynchronously reset stage of a reset synchronizer, which has no scan twin}
}

# Flops of the ring clock domain, which take core_clk through the test clock
# mux while shifting. They go at the end of the last chain, behind a lockup
# latch that holds the core flop's data for half a cycle.
set scan_ring_domain {^u_ring_node\. ^u_ring_reset\.}
set scan_lockup_cell DLLx1_ASAP7_75t_R

# Buffer between each chain's last flop and its scan_out port, so that the
# port's load and budget stay off the functional net
set scan_out_buffer BUFx4_ASAP7_75t_R

# Height of the bands that the chains follow
set scan_band_height 10.8
