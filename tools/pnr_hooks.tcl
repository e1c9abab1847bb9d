# Router settings

# Hold the effort level, which the database does not keep, so that runs repeat
set_effort normal

# Hold repair pads ends that meet the aim narrowly, for crosstalk and
# variation that the sign-off does not time, on top of the flow's hold aim.
# Keep nothing in hand beyond the aim.
set ::hold_repair_options {-hold_missed_only}
