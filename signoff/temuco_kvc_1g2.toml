# temuco_kvc at the 1.2 GHz speed grade; the layout and GDS are those of every grade
include = ["signoff/temuco_kvc_1g2.limits.toml", "signoff/temuco_kvc.common.toml", "signoff/temuco_kvc.frozen.toml"]
# the top's timing audit took 56 minutes in run R43 and over the default hour in run R45 beside
# the other runs
patience = 5
design = "designs/temuco_kvc_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/temuco_kvc_func.sdc"]
vars = { SPEED_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/temuco_kvc_shift.sdc"]
vars = { SPEED_GRADE = "1g2" }

[[macro]]
name = "kvc_head"
lef = "build/kvc_head/out/kvc_head.lef"
gds = "build/kvc_head/out/final.gds"
lib = { slow = "build/kvc_head/out/kvc_head_slow.lib", typical = "build/kvc_head/out/kvc_head_typical.lib", fast = "build/kvc_head/out/kvc_head_fast.lib" }
report = "build/signoff/kvc_head_1g2/report.json"

# the macros' power at 1.2 GHz, scaled from 1.15 GHz by the clock rate; the partitions' own macros count through each partition's sign-off power
[power.macro_mw]
fakeram7_2048x39 = 7.30
fakeram7_256x32 = 2.09
