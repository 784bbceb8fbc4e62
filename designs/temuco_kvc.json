{
  "top": "temuco_kvc",
  "files": [
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/head/bf16_to_fixed.sv",
    "build/eco/rtl/head/head_control.sv",
    "build/eco/rtl/head/kv_mover.sv",
    "build/eco/rtl/head/kvc_head.sv",
    "build/eco/rtl/head/prefix_count.sv",
    "build/eco/rtl/head/score_accumulator.sv",
    "build/eco/rtl/head/score_bank.sv",
    "build/eco/rtl/head/score_bin.sv",
    "build/eco/rtl/head/score_compactor.sv",
    "build/eco/rtl/head/score_histogram.sv",
    "build/eco/rtl/head/score_unit.sv",
    "build/eco/rtl/head/staging_buffer.sv",
    "build/eco/rtl/head/staging_ram.sv",
    "build/eco/rtl/head/token_compress.sv",
    "build/eco/rtl/top/command_decoder.sv",
    "build/eco/rtl/top/free_list.sv",
    "build/eco/rtl/top/free_list_ram.sv",
    "build/eco/rtl/top/head_receiver.sv",
    "build/eco/rtl/top/page_allocator.sv",
    "build/eco/rtl/top/page_map_ram.sv",
    "build/eco/rtl/top/page_write_merger.sv",
    "build/eco/rtl/top/read_arbiter.sv",
    "build/eco/rtl/top/read_fanout.sv",
    "build/eco/rtl/top/reset_control.sv",
    "build/eco/rtl/top/round_robin.sv",
    "build/eco/rtl/top/temuco_kvc.sv",
    "build/eco/rtl/top/weight_fanout.sv",
    "build/eco/rtl/top/write_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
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
      "tb/kvc_network.sv",
      "tb/temuco_kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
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
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "kvc_head"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/temuco_kvc/config.mk",
    "sdc": [
      "constraints/temuco_kvc.sdc"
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
