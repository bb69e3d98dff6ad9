# The gate before routing: the placed and scan-stitched database must meet
# setup with ideal clocks (the clock gates' lead of view.tcl included), at
# the slow corner in one mode, with a margin for what the layout loses
# after placement. Release 1.0 lost about 40 ps from placement to its
# final layout, so a placement under that margin would end in a certain
# miss.
#
# Environment: STAGE (the database, 4_1_scan), MODE_SDC, GATE_MARGIN (ps),
# GATE_REPORT (a line is appended for the mode). The session ends with an
# error when the worst setup slack is under the margin, or when no path is
# timed.

source flow/setup.tcl
foreach name {STAGE MODE_SDC GATE_MARGIN GATE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "placement_gate: the environment variable $name is not set"
  }
}
set mode [file rootname [file tail $::env(MODE_SDC)]]
read_stage_db $::env(STAGE) $::env(MODE_SDC)
model_clock_gate_lead
estimate_parasitics -placement

set path_ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if { [llength $path_ends] == 0 } {
  error "placement_gate: no timed setup path in mode $mode"
}
set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]] 0]
lassign $worst slack path_end
set line [format "placement gate, %s, mode %s: worst setup %.1f ps with ideal clocks, margin %s ps: %s (%s -> %s)" \
  $::env(STAGE) $mode $slack $::env(GATE_MARGIN) [expr { $slack >= $::env(GATE_MARGIN) ? "pass" : "FAIL" }] \
  [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
set report [open $::env(GATE_REPORT) a]
puts $report $line
close $report
puts $line
if { $slack < $::env(GATE_MARGIN) } {
  error "placement_gate: mode $mode misses the gate"
}
