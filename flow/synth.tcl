# Yosys script for ORFS's synthesis step (SYNTH_SCRIPT). It follows the
# stock steps and adds clock gates inferred from the register enables.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Every collar keeps its own copy of the BIST bus and request registers.
# Flat synthesis would merge the equal copies into one flop that drives
# all 24 banks across the block.
foreach module $::env(SYNTH_KEEP_REGISTER_MODULES) {
  setattr -set keep 1 $module/t:*dff*
}

# Generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each register bit after its wire, so that constraints and the scan
# stage find registers such as bist_select_q by name.
yosys rename -wire
opt -purge

# Clock gates
# One gate for each group of flops that shares a clock and an enable. The
# test enable stays tied low until the scan stage connects it to scan_en.
# Registers whose enable comes from a port's ready keep their enable as a
# multiplexer: a gate needs its enable about 140 ps before the registers'
# clock edge, which the port's input budget leaves no room for.
foreach pattern $::env(CLOCK_GATE_EXCLUDE) {
  dffunmap -ce-only c:$pattern
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops, then gates
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# One net a bit, so that the netlist has no compound assigns
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
