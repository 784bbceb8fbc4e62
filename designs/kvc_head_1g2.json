{
  "top": "kvc_head",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/head/bf16_to_fixed.sv",
    "rtl/head/head_control.sv",
    "rtl/head/kv_mover.sv",
    "rtl/head/kvc_head.sv",
    "rtl/head/prefix_count.sv",
    "rtl/head/score_accumulator.sv",
    "rtl/head/score_bank.sv",
    "rtl/head/score_bin.sv",
    "rtl/head/score_compactor.sv",
    "rtl/head/score_histogram.sv",
    "rtl/head/score_unit.sv",
    "rtl/head/staging_buffer.sv",
    "rtl/head/staging_ram.sv",
    "rtl/head/token_compress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "temuco_kvc_tb",
    "files": [
      "rtl/top/command_decoder.sv",
      "rtl/top/free_list.sv",
      "rtl/top/free_list_ram.sv",
      "rtl/top/head_receiver.sv",
      "rtl/top/page_allocator.sv",
      "rtl/top/page_map_ram.sv",
      "rtl/top/page_write_merger.sv",
      "rtl/top/read_arbiter.sv",
      "rtl/top/read_fanout.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/round_robin.sv",
      "rtl/top/temuco_kvc.sv",
      "rtl/top/weight_fanout.sv",
      "rtl/top/write_gather.sv",
      "tb/kvc_network.sv",
      "tb/temuco_kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_head0",
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=interlock",
      "+test=freelist",
      "+test=reset",
      "+test=network",
      "+test=commands",
      "+test=conversion",
      "+test=selection",
      "+test=histogram",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kvc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvc_head/config.mk",
    "sdc": [
      "constraints/kvc_head.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
