# Worst setup paths of one mode on a stage's database, at the slow corner.
# Each mode has a session of its own, so its constraints stand alone.

source flow/setup.tcl
set stage $::env(STAGE)
set mode [file rootname [file tail $::env(MODE_SDC)]]
read_stage_db $stage $::env(MODE_SDC)
model_clock_gate_lead
estimate_parasitics -placement

set report $reports/${stage}_timing_$mode.txt
sta::redirect_file_begin $report
puts "$stage, mode $mode, slow corner, ideal clocks with the clock gates' lead, placement parasitics (ps)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 1
sta::redirect_file_end
puts [exec head -3 $report]
