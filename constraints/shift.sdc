# Scan shift mode at the 1.0 GHz grade: the core clock's period is 1,000 ps
set grade_clk_period 1000

# The mode, and through it the clocks, derates and budgets shared by every mode and grade.
# ORFS reads a copy of this file from its results folder, and finds the rest through
# PROJECT_ROOT there.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/common.tcl]} {
  set constraints_dir $::env(PROJECT_ROOT)/constraints
}
source $constraints_dir/mode_shift.tcl
