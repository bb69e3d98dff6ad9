# Scan shift mode: the parent drives clk and rclk with the same 100 MHz test clock
set clk_period 10000
set rclk_period 10000

# Scan enable is high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Scan mode is high: the reset synchronizers are bypassed and the SRAMs are held idle
set_case_analysis 1 [get_ports scan_mode]

# Shared clocks, derates and budgets; the port budgets stay the grade's
source $constraints_dir/common.tcl
