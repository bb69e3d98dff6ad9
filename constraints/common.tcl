# Clocks, derates and port budgets of every mode and grade, in ps and fF. The grade's file sets
# grade_clk_period (1,000 or 909 ps), and the mode's file the periods of its clocks and its case
# analysis, before this file is read.

# Shares of a period, in percent. Each is computed as a whole number of percent times the
# period divided by 100, so that 3% of 909 ps gives 27.27 ps exactly as written, not a
# value a rounding step below it.
proc period_share { percent period } {
  return [expr {$percent * $period / 100.0}]
}

# Corner
# signoff names the corner's role in each session. The flow repairs slow and fast in one
# session, so without a role it takes the wider slow window, which covers both.
if {[info exists ::SIGNOFF_ROLE]} {
  set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} else {
  set corner_role slow
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [period_share 3 $clk_period] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
# The parent's divider makes rclk from clk, so each rclk edge follows every second clk edge
# by 0 to 80 ps at the slow corner and 0 to 50 ps at the fast one. Both ends of that window
# are timed against clk.
if {$corner_role eq "fast"} {
  set rclk_lag 50
} else {
  set rclk_lag 80
}
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_latency -source -early 0 [get_clocks rclk]
set_clock_latency -source -late $rclk_lag [get_clocks rclk]
set_clock_uncertainty -setup [period_share 3 $rclk_period] [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the margin
set sram_cells [get_lib_cells {*/fakeram7_64x21 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. In every mode, shift
# included, they are the same share of the grade's periods: at 1.0 GHz 350, 500 and 450 ps
# of clk and 900 ps of rclk; at 1.1 GHz 318.15, 454.5, 409.05 and 818.1 ps.
set grade_rclk_period [expr {2 * $grade_clk_period}]
set be_budget [period_share 35 $grade_clk_period]
set l2_budget [period_share 50 $grade_clk_period]
set cmd_budget [period_share 45 $grade_clk_period]
set axi_budget [period_share 45 $grade_rclk_period]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival rclk]

# Back-end port
set be_inputs [get_ports -filter "direction == input" be_*]
set be_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$core_clock -max $be_budget $be_inputs
set_input_delay {*}$core_clock -min 0 $be_inputs
set_output_delay {*}$core_clock -max $be_budget $be_outputs
set_output_delay {*}$core_clock -min 0 $be_outputs

# L2 port
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_clock -max $l2_budget $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max $l2_budget $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Command port
set cmd_inputs [get_ports -filter "direction == input" cmd_*]
set cmd_outputs [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core_clock -max $cmd_budget $cmd_inputs
set_input_delay {*}$core_clock -min 0 $cmd_inputs
set_output_delay {*}$core_clock -max $cmd_budget $cmd_outputs
set_output_delay {*}$core_clock -min 0 $cmd_outputs

# Scan data
# The chains shift at the test clock on clk, and the tester's side takes 30% of the period.
# The same share holds in the at-speed modes, where these paths carry no data.
set scan_budget [period_share 30 $clk_period]
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# AXI4-Lite port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$register_clock -max $axi_budget $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max $axi_budget $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs

# Asynchronous resets
# rst_n changes at any time with respect to clk. It enters the first of three synchronizer
# flops on clk (with scan_mode set, their bypass mux), so we only bound its wire to one clk
# period; a hold check against a clock it has no relation to means nothing.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold of rst_n is left out because the input is asynchronous to clk, as stated above
set_false_path -hold -from [get_ports rst_n]
# rrst_n is the same for rclk: asynchronous, into three synchronizer flops on rclk, bounded
# to one rclk period.
set_max_delay $rclk_period -ignore_clock_latency -from [get_ports rrst_n]
# Hold of rrst_n is left out because the input is asynchronous to rclk
set_false_path -hold -from [get_ports rrst_n]
