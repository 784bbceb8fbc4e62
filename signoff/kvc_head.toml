include = "signoff/kvc_head.limits.toml"
design = "designs/kvc_head.json"

[files]
synth = "build/kvc_head/out/synth.v"
def = "build/kvc_head/out/final.def"
gds = "build/kvc_head/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvc_head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvc_head_shift.sdc"]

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

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x128 = 5.0
