# laypnr's tree builder: skew bounded, and the latencies that the hook set on pins built as skew
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew]
