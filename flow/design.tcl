# outline
# The partition width holds its placed cells at 62% of the free core, as
# derived at RTL freeze (specification, Derived outline). The die is the one
# of the area recovery (specification, Die): its height is the most that a
# die 5% under the frozen outline at 1.30:1 allows, and the partition column
# takes that height with channels of 147 rows less the partition.
set partition_size {1346.88 515.0}
set top_size {2901.4 2231.9}
set aspect_ratio 1.30
set aspect_tolerance 0.005
set partition_origin {15.36 30.24}
set partition_pitch 555.66
set partition_count 4
set channel_max 60.0
# A routing channel separates the weight table from the east edge, beyond
# the SRAMs' halo, for the wires between the pairs and the strip's east side.
set table_east_channel 36.0
set utilization_target 62.0
