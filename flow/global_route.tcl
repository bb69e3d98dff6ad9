# Global route, and repair with its parasitics. Detailed routing starts
# from the database that this stage writes.

source flow/corners.tcl
set ::clock_tree_built 1
read_stage_db 4_2_cts
set_signal_layers
set_clock_wire_rc

# Worst slack of one corner, in ps
proc corner_slack { corner min_max } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]]
}
proc timing_line { label } {
  return [format "%-22s setup %s, tns %.0f (slow), hold %s (slow), %s (fast)" $label \
    [corner_slack slow max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
    [corner_slack slow min] [corner_slack fast min]]
}

# Global route. Overflow stops the stage here: its congestion map is then
# in the report for the GUI's heat map.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set timing_lines [list [timing_line "global route"]]
puts [lindex $timing_lines end]

# Repair with the global routes' parasitics. Moved cells and new buffers
# are routed again incrementally. Setup repair runs without clock
# reconvergence pessimism removal, which makes each move about fifty times
# slower to time, as after the trees.
global_route -start_incremental
repair_design_all_nets
set sta_crpr_enabled 0
report_worst_slack -max
repair_timing -setup -setup_margin 10 -verbose
set sta_crpr_enabled 1
report_worst_slack -max
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
lappend timing_lines [timing_line "after repair"]
puts [lindex $timing_lines end]
write_db $flow_build/5_1_global_route.odb

set report [open $reports/global_route.txt w]
foreach line $timing_lines {
  puts $report $line
}
close $report
puts [exec cat $reports/global_route.txt]
