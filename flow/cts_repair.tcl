# Setup and hold repair with the built clock trees, at the slow and the
# fast corner, and the report of the trees.

source flow/corners.tcl
source flow/clock_report.tcl

# Timing with the built trees
# The port budgets now count from the registers' mean clock arrival, so the
# constraints are read with the trees in place, in the flow's own view with
# the paths of every mode (view.tcl).
set ::clock_tree_built 1
read_stage_db 4_2_cts_tree
set block [ord::get_db_block]
set_signal_layers
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
free_mode_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst slack of one corner, in ps
proc corner_slack { corner min_max } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]]
}
set before "after the trees: setup [corner_slack slow max] (slow), hold [corner_slack slow min] (slow), [corner_slack fast min] (fast)"
puts $before

# Setup, then hold, at both corners. Setup repair runs without clock
# reconvergence pessimism removal: with it, each move took about 10 s to
# time (run r07), without it 0.2 s, and the repair sees at most the common
# clock path's derate, a few ps, more pessimism than sign-off. Without
# -verbose the repair shows no progress for many minutes. The hold margin
# covers the gap between this estimate and extracted parasitics.
set sta_crpr_enabled 0
report_worst_slack -max
repair_timing -setup -setup_margin 10 -verbose
set sta_crpr_enabled 1
report_worst_slack -max
repair_timing -hold -hold_margin 10
repair_design_all_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
# Insertion delay of each clock by kind of sink: the latest arrival at the
# slow corner and the earliest at the fast one, with the SDC's source
# latency of rclk. Then the tree stage's own figures.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7*" *] -filter "lib_pin_name == clk"]
set report [open $reports/cts.txt w]
puts $report "Insertion delay (ps): sinks, min, mean, max, spread"
foreach clock {clk rclk} {
  set kinds [list "ungated registers" [clock_registers $clock 0] "gated registers" [clock_registers $clock 1]]
  set clock_gate_pins {}
  foreach pin $gate_pins {
    if { [get_full_name [get_property $pin clocks]] == $clock } {
      lappend clock_gate_pins $pin
    }
  }
  lappend kinds "clock gates" $clock_gate_pins
  if { $clock == "clk" } {
    lappend kinds "SRAMs" $sram_pins
  }
  foreach { kind pins } $kinds {
    if { [llength $pins] == 0 } {
      continue
    }
    puts $report [format "  %-4s %-18s slow %s" $clock $kind [arrival_figures $pins arrival_max_rise]]
    puts $report [format "  %-4s %-18s fast %s" $clock $kind [arrival_figures $pins arrival_min_rise]]
  }
}
puts $report ""
set tree_report [open $reports/cts_tree.txt]
puts -nonewline $report [read $tree_report]
close $tree_report
puts $report ""
puts $report "SRAM clock taps (slow corner, ps): collar mean, SRAM clock pin, lead"
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  regexp {^(.*)\.u_sram\.u_macro$} [$sram getName] -> collar
  set collar_mean [collar_arrival $collar]
  set arrival [pin_arrival $sram clk]
  puts $report [format "  %-24s %6.1f %6.1f %6.1f" $collar $collar_mean $arrival [expr { $collar_mean - $arrival }]]
}
puts $report ""
puts $report "Clock pin slew (slow corner, placement estimate; sign-off holds 60 ps at typical, about 85 here)"
foreach clock {clk rclk} {
  puts $report "  [clock_pin_slew $clock 85.0]"
}
puts $report ""
puts $report $before
puts $report "after repair:    setup [corner_slack slow max] (slow), hold [corner_slack slow min] (slow), [corner_slack fast min] (fast)"
close $report

sta::redirect_file_append $reports/cts.txt
report_clock_skew -setup
report_clock_skew -hold
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
sta::redirect_file_end
puts [exec cat $reports/cts.txt]

write_db $flow_build/4_2_cts.odb
