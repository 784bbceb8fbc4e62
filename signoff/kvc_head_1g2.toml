# kvc_head at the 1.2 GHz speed grade; the layout and GDS are those of every grade
include = ["signoff/kvc_head_1g2.limits.toml", "signoff/kvc_head.common.toml", "signoff/kvc_head.frozen.toml"]
design = "designs/kvc_head_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/kvc_head_func.sdc"]
vars = { SPEED_GRADE = "1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/kvc_head_shift.sdc"]
vars = { SPEED_GRADE = "1g2" }

# the scan ports' budgets follow the top's south port delay, half the period (constraints/kvc_head.sdc)
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5617]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.6617]
load_ff = 5.0

# the macros' power at 1.2 GHz, scaled from 1.15 GHz by the clock rate
[power.macro_mw]
fakeregfile_128x64 = 3.13
fakeram_256x128 = 5.22
