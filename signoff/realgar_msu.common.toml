# Sign-off of realgar_msu, one flat level: what both grades share. The 1.0 GHz grade
# (realgar_msu.toml) and the 1,100 MHz grade (realgar_msu_1100.toml) include this file and
# read the same build; each adds its locked limits, design description and modes.

# rclk comes from the parent's divider and rises on every second clk edge
related_clocks = [["clk", "rclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# Synthesis recodes one state machine
[[retimed]]
registers = ["u_cmd.state"]
reason = "Yosys recodes the command state machine to one-hot (state[0] to state[4]) and keeps bits 0 and 1 of the old binary code as two unnamed registers ($fsm$oldstate), which feed only cmd_ready's register; without this entry the comparison finds those two registers without a partner and cmd_ready's next state unmatched"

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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, inserted where a chain changes between clk and rclk registers (one, in chain 15); each is clocked with the launching register and open on its low phase, so the next register takes the shift data half a period later"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["axi_rdata[25]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "only the ID register (0x4D535501) drives read data bits 24 to 31, and these four of its bits are 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored, and the block gives every access the same response whatever its protection bits"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "CONTROL is the only writable register and has two bits (bist_start, clear_errors); the other write data bits have no function"

[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved command bits [15:4] and [63:45], which the command interface ignores"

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
name = "model_arc_shifted"
build = "python3 checks/faults/shift_liberty_arc.py --model build/views/realgar_msu_ss.lib --out build/views/realgar_msu_ss.lib --shift 20"
command = "python3 checks/model_vs_flat.py --model build/views/realgar_msu_ss.lib --flat build/views/checks/port_timing_ss.txt --corner slow"
says = "ps flat (+20.0 ps"
needs = ["build/views/realgar_msu_ss.lib", "build/views/checks/port_timing_ss.txt"]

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

# Committed hand-off views (make views-commit) against the ones that make views builds
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
