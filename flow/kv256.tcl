# memory row
# The K and V stores are two 256x256 memories each, whose 512 data pins stand on the west edge at
# half the pitch of the grades' banks. Each macro faces west into a channel of its own, so that a
# channel takes the pins of one macro edge, as many as a pair channel of the grades. Mirrored pairs
# with a 24 um channel overflowed more at global route and missed the placed timing.
set store_memory fakeram7_256x256
set store_macros 2
set store_layout singles
set store_channel 14.0

# power recovery after the routed repair
set power_recovery 1

# setup repair on global routes
# The repair takes the steps that change a few cells at a time. Its sizing pass resizes every path
# near its aim, registers too, for a few ends under it (runs/power_1_10.rst).
set route_repair_few_cells 1
