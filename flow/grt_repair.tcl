# setup repair on the global routes, without the design repair that buffered most nets of the top;
# hold is left to the tree step's repair, where the routes' estimate asked for 8,000 more buffers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
