# the router's netlist update takes the changed cones of the new netlist into the routed design and
# gives the new cells places near their loads; the incremental session opens before the edit
follow_edits
set changed [update_netlist $::env(ECO_NETLIST)]
utl::info ECO 10 "netlist update: $changed nets with other pins"
