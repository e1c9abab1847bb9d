# Settings that the layout does not meet

# Swap the queues of the north row
set north_queues {1 0}

# Ask for one chain fewer
set scan_chain_count 15

# Let signals onto the mesh layers
set signal_layers M2-M9
