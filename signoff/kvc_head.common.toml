# the part of the kvc_head configurations that both speed grades share: port budgets, files, macros,
# inserted logic, power and coverage; signoff/kvc_head.toml and signoff/kvc_head_1g2.toml add the grade's limits,
# design, modes

# port budgets of the partition, derived in the design plan from the top's share in its farthest placement
[[timing.port]]
name = ["wt_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.380]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.020, 0.480]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rq_credit", "ww_credit"]
modes = ["func"]
input_ns = [0.020, 0.430]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rw_*"]
modes = ["func"]
input_ns = [0.020, 0.580]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.510]
load_ff = 5.0

[[timing.port]]
name = ["rq_valid", "rq_page", "rq_beat", "rq_slot"]
modes = ["func"]
output_ns = [0.0, 0.590]
load_ff = 5.0

[[timing.port]]
name = ["ww_valid", "ww_page", "ww_beat", "ww_word", "ww_beats", "ww_data"]
modes = ["func"]
output_ns = [0.0, 0.640]
load_ff = 5.0

[[timing.port]]
name = ["scan_en", "clk"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wt_*", "cfg_*", "rw_*", "rq_credit", "ww_credit", "rst_n"]
modes = ["shift"]
input_ns = [0.020, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the scan ports and scan_en come from the top's ports, which take 4 ns of the shift cycle
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/kvc_head/out/synth.v"
def = "build/kvc_head/out/final.def"
gds = "build/kvc_head/out/final.gds"

# the late change's cases, run by the same testbench around the top's RTL; the bench's own list
# holds its twelve runs
[[extra_bench]]
top = "temuco_kvc_tb"
files = ["rtl/top/command_decoder.sv", "rtl/top/free_list.sv", "rtl/top/free_list_ram.sv", "rtl/top/head_receiver.sv", "rtl/top/page_allocator.sv", "rtl/top/page_map_ram.sv", "rtl/top/page_write_merger.sv", "rtl/top/read_arbiter.sv", "rtl/top/read_fanout.sv", "rtl/top/reset_control.sv", "rtl/top/round_robin.sv", "rtl/top/temuco_kvc.sv", "rtl/top/weight_fanout.sv", "rtl/top/write_gather.sv", "tb/kvc_network.sv", "tb/temuco_kvc_tb.sv"]
plusargs = ["+test=sinks_workload", "+test=sinks_limits", "+test=sinks_timing"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the top's memories, needed only by the testbench that holds the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"

[[coverage.exclude]]
module = "score_unit"
text = ["default:"]
reason = "the pass state holds one of its five named codes, and no input reaches the other three"
