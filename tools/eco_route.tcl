# the router's incremental placement and routing of the changed cells and nets
set result [follow_edits -detailed -route_args {-droute_end_iter 64 -verbose 0}]
utl::info ECO 11 "incremental placement and route: $result"
