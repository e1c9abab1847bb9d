# Scan settings

set scan_chain_count 16

# Scan twins of the plain flops
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Flops left off the chains, as regular expressions: the first stages of
# synchronizers and the asynchronous flops of the reset synchronizers
set scan_exclude {
  {\.stage1(\[[0-9]+\])?\$}
  {^u_(core|ring)_reset\.stage2\$}
}

# Height of the bands that the chains follow
set scan_band_height 10.8
