# laypnr's tree builder: skew bounded, the latencies that the hook set on pins built as skew, and the
# leaves' slew aim raised from the libraries' pace, which had clustered the leaves at half the fanout;
# a level may set the leaf clusters' size and span
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -latency_as_skew]
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend ::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
