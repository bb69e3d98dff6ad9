# Functional mode: clk at the grade's period, rclk at twice it, scan off, the functional requesters drive the SRAMs
set clk_period $grade_clk_period
set rclk_period [expr {2 * $grade_clk_period}]

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low, so the reset synchronizers are in the path and the SRAMs are enabled
set_case_analysis 0 [get_ports scan_mode]

# BIST select at the collar end of the BIST bus (bist_select_q in every collar). A flop with
# only a QN pin holds the inverted select there.
set bist_select_flops [get_cells -hierarchical -filter "full_name =~ *_bank*" *bist_select_q*]
if {![llength $bist_select_flops]} {
  error "no bist_select_q flop in the collars"
}
set bist_select_true [get_pins -of_objects $bist_select_flops -filter "lib_pin_name == Q"]
set bist_select_inverted [get_pins -of_objects $bist_select_flops -filter "lib_pin_name == QN"]
if {[llength $bist_select_true]} {
  # BIST select is 0 while the functional requesters own the arrays; the bus up to these flops stays timed
  set_case_analysis 0 $bist_select_true
}
if {[llength $bist_select_inverted]} {
  # BIST select is 0 while the functional requesters own the arrays, which is 1 on a QN pin
  set_case_analysis 1 $bist_select_inverted
}

# Shared clocks, derates and budgets
source $constraints_dir/common.tcl
