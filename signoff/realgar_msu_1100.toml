# Sign-off of realgar_msu, one flat level, at the 1,100 MHz grade (clk 909 ps, rclk 1,818 ps)
include = ["signoff/realgar_msu_1100.limits.toml", "signoff/realgar_msu.bumps.toml", "signoff/realgar_msu.common.toml"]
design = "design_1100.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1100/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_1100/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1100/shift.sdc"]

