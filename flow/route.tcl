# Routing: global route, repair with its parasitics, antenna check, detailed
# route and fill.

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
repair_design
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

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# to repair.
check_antennas
set antenna_violations [ant::antenna_violation_count]

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
set router_violations [detailed_route_num_drvs]

# Fill every gap in the rows. The fillers have no metal but the rails; the
# decap cells have first-metal shapes, which after routing could come too
# close to the wires' pin access, so they are left out.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Report
set report [open $reports/route.txt w]
foreach line $timing_lines {
  puts $report $line
}
puts $report "antenna violations     $antenna_violations"
puts $report "router violations      $router_violations"
close $report
puts [exec cat $reports/route.txt]

write_db $flow_build/5_route.odb
