include = "signoff/temuco_kvc.limits.toml"
design = "designs/temuco_kvc.json"

[files]
synth = "build/temuco_kvc/out/synth.v"
def = "build/temuco_kvc/out/final.def"
gds = "build/temuco_kvc/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/temuco_kvc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/temuco_kvc_shift.sdc"]

[[macro]]
name = "kvc_head"
lef = "build/kvc_head/out/kvc_head.lef"
gds = "build/kvc_head/out/final.gds"
lib = { slow = "build/kvc_head/out/kvc_head_slow.lib", typical = "build/kvc_head/out/kvc_head_typical.lib", fast = "build/kvc_head/out/kvc_head_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[allow]]
what = "unread_input"
names = ["cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[58]", "cmd_data[59]"]
reason = "command bits that no command uses; the interface specification has them ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"

# the partitions' own macros count through each partition's sign-off power
[power.macro_mw]
fakeram7_2048x39 = 7.0
fakeram7_256x32 = 2.0

[[coverage.exclude]]
module = "score_unit"
text = ["default:"]
reason = "the pass state holds one of its five named codes, and no input reaches the other three"

[[coverage.exclude]]
module = "command_decoder"
text = ["default: state_next = IDLE;"]
reason = "the sequencer holds one of its twelve named codes, and no input reaches the other four"

[[coverage.exclude]]
module = "page_allocator"
text = ["default: walk_state <= WALK_IDLE;"]
reason = "the walk holds one of its seven named codes, and no input reaches the eighth"

[[coverage.exclude]]
module = "command_decoder"
text = ["if (pop_ready)"]
reason = "MAP reaches its pop state at least five cycles after any earlier pop, the merger's pops end with the move that MAP waits for, and the free list refills its output register within three cycles"
