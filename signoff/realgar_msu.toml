# Sign-off of realgar_msu, one flat level
include = ["signoff/realgar_msu.limits.toml", "signoff/realgar_msu.bumps.toml"]
design = "design.json"

# rclk comes from the parent's divider and rises on every second clk edge
related_clocks = [["clk", "rclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# Scan data: the tester's side takes 30% of the clk period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# SRAMs: the kit's views with our own models, which read the old word and replace it on a write
[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous core reset into the three-flop synchronizer on clk; assertion and release both pass through it"

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
modes = ["func", "bist"]
reason = "asynchronous register reset into the three-flop synchronizer on rclk; assertion and release both pass through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, so the tester drives the logic resets directly and holds them while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are stitched after synthesis, and scan_out is tied low in the RTL"

# Power at the workload; the macros' own power comes from the limits
[power]
mode = "func"

# Own checks, each shown to fail on a fault planted in a copy of the final database or views
[[fault]]
name = "scan_enable_tied_low"
build = "env ODB=build/flow/6_final.odb FAULT=enable FAULT_ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/faults/broken_chain.tcl"
command = "env ODB=build/flow/6_final.odb FLOW_BUILD=build/flow openroad -no_init -exit -threads 2 checks/scan_flush.tcl"
says = "unknown bits"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "ir_source_on_other_rail"
build = "env ODB=build/flow/6_final.odb OUT=signoff/realgar_msu.bumps.toml openroad -no_init -exit -threads 2 checks/faults/ir_source_off_strap.tcl"
command = "env ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/ir_sources.tcl"
says = "lies on no M9 wire of VDD"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "abstract_notch_obstruction"
build = "env FAULT=obstruction LEF=build/views/realgar_msu.lef OUT=build/views/realgar_msu.lef openroad -no_init -exit -threads 2 checks/faults/lef_notch_obstruction.tcl"
command = "env ODB=build/flow/6_final.odb LEF=build/views/realgar_msu.lef openroad -no_init -exit -threads 2 checks/lef_abstract.tcl"
says = "over the notch"
needs = ["build/flow/6_final.odb", "build/views/realgar_msu.lef"]

[[fault]]
name = "pin_on_south_edge"
build = "env ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/faults/pin_on_south_edge.tcl"
command = "env ODB=build/flow/6_final.odb UTIL_MAX=100 openroad -no_init -exit -threads 2 checks/floorplan.tcl"
says = "CHECK floorplan FAIL"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "all_slvt"
build = "env ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/faults/all_slvt.tcl"
command = "env ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/vt_share.tcl"
says = "CHECK vt_share FAIL"
needs = ["build/flow/6_final.odb"]
