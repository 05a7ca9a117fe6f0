# outline
# The smallest 2:1 die on the row grid, with the same margins, that holds release 1.4's 7,412 um2 of
# synthesized cells and the memories at no more than 65%: 478 rows.
set utilization 0.65
set utilization_tolerance 0.0
set die_width 262.440
set die_height 131.220

# memory row
# The row keeps the data-flow order of the grades in 84.9 um of gaps. Each pin channel is one spare
# pitch wide less the halos, enough for a pair's capture registers, their hold cells and a spare group.
set west_offset 15.0
set pin_channel 10.8
set min_back_gap 0.54

# power grid
# Ten VSS bumps feed this die against 15 VDD bumps, so M8 and M9 carry a second VSS strap in each
# 10.8 um period. The straps stand 1.6 um apart, above the 1.0 um that wide straps need.
set m8_strap {2.0 1.6 10.8 4.0}
set m9_strap {2.0 1.6 10.8 4.0}
set strap_nets {M8 {VSS VDD VSS} M9 {VSS VDD VSS}}

# placement
# A denser placement packs each lane's logic closer in the 43 um band.
set place_density 0.68

# clock tree
# In the 43 um band the registers of a gated group, such as the 24 accumulators of a PV chunk, lie
# in strips of 60 to 90 um, which the tree builder splits into leaves of a few sinks unless a
# cluster may span the whole strip. Clusters of up to 30 sinks within 100 um give each chunk gate
# about one leaf (runs/power_1_10.rst).
set clock_cluster_size 30
set clock_cluster_diameter 100

# spare cells
# At the grades' pitch this die gets 54 groups, about 1.0% of the cell area. A pitch of 18.9 um
# gives about 70, and brings every register nearer to one.
set spare_pitch 18.9

# power recovery after the routed repair
set power_recovery 1
set recovery_sizing 1

# setup repair on global routes
# The repair takes the steps that change a few cells at a time. Its sizing pass resizes every path
# near its aim, registers too, for a few ends under it (runs/power_1_10.rst).
set route_repair_few_cells 1
