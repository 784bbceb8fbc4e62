set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the top's scan hops and port registers need more hold buffers than the default cap of a fifth of the cells
repair_timing_helper -max_buffer_percent 40
detailed_placement
