# temuco_kvc at the 1.15 GHz speed grade; the layout and GDS are those of every grade
include = ["signoff/temuco_kvc.limits.toml", "signoff/temuco_kvc.common.toml", "signoff/temuco_kvc.frozen.toml"]
# the top's timing audit took 56 minutes in run R43 and over the default hour in run R45 beside
# the other runs
patience = 5
design = "designs/temuco_kvc.json"

[[mode]]
name = "func"
sdc = ["constraints/temuco_kvc_func.sdc"]
vars = { SPEED_GRADE = "1g15" }

[[mode]]
name = "shift"
sdc = ["constraints/temuco_kvc_shift.sdc"]
vars = { SPEED_GRADE = "1g15" }

[[macro]]
name = "kvc_head"
lef = "build/kvc_head/out/kvc_head.lef"
gds = "build/kvc_head/out/final.gds"
lib = { slow = "build/kvc_head/out/kvc_head_slow.lib", typical = "build/kvc_head/out/kvc_head_typical.lib", fast = "build/kvc_head/out/kvc_head_fast.lib" }
report = "build/signoff/kvc_head/report.json"

# the macros' power at 1.15 GHz; the partitions' own macros count through each partition's sign-off power
[power.macro_mw]
fakeram7_2048x39 = 7.00
fakeram7_256x32 = 2.00
