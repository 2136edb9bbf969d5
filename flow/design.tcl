# outline
# The partition width holds its placed cells at 62% of the free core. At the
# 2040 um width the top's cells did not fit the strip (123% of its free area).
# Both outlines are the ones derived at RTL freeze (specification, Derived
# outline): the partition from the frozen RTL's placed cell area at 62%, the
# die at 1.3:1 over the partition column's height.
set partition_size {1346.88 515.0}
set top_size {2977.0 2290.0}
set partition_origin {15.36 30.24}
set partition_pitch 574.56
set partition_count 4
set channel_max 60.0
# A routing channel separates the weight table from the east edge, beyond
# the SRAMs' halo, for the wires between the pairs and the strip's east side.
set table_east_channel 36.0
set utilization_target 62.0
