# Worst paths of one mode at one corner on the final layout, with the
# extracted parasitics. Each mode and corner has a session of its own, as
# at sign-off, so that the divider window and the clock arrivals are that
# corner's.

source flow/corners.tcl
source flow/clock_report.tcl
set corner [lindex $corners 0]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_db $flow_build/6_final.odb
read_spef $flow_build/6_final.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set report $reports/6_final_timing_${mode}_$corner.txt
sta::redirect_file_begin $report
puts "6_final, mode $mode, $corner corner, propagated clocks, extracted parasitics (ps)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
puts "Clock pin slew, this corner (sign-off: 60 ps at typical)"
foreach clock {clk rclk} {
  puts "  [clock_pin_slew $clock 60.0]"
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1
report_checks -path_delay min -fields {capacitance slew fanout} -digits 1
sta::redirect_file_end
puts [exec head -5 $report]
