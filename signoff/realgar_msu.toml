# Sign-off of realgar_msu, one flat level, at the 1.0 GHz grade (clk 1,000 ps, rclk 2,000 ps)
include = ["signoff/realgar_msu.limits.toml", "signoff/realgar_msu.bumps.toml", "signoff/realgar_msu.common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

