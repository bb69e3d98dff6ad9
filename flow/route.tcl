# Detailed route and fill, from the repaired global route.

source flow/corners.tcl
set ::clock_tree_built 1
read_stage_db 5_1_global_route
set_signal_layers
set_clock_wire_rc

# Row fillers of the three threshold flavours
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# to repair.
check_antennas
set antenna_violations [ant::antenna_violation_count]

# Detailed route
# The router stops after 30 passes, so that a run that no longer converges
# still ends with a database and the list of what is left; passes after the
# first few each take minutes at this size.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_end_iter 30
set router_violations [detailed_route_num_drvs]

# The routed database before fill, so that a failure after the router does
# not lose its hour of work
write_db $flow_build/5_route_unfilled.odb

# Fill every gap in the rows. The fillers have no metal but the rails; the
# decap cells have first-metal shapes, which after routing could come too
# close to the wires' pin access, so they are left out. The placer needs a
# filler of each threshold flavour, since a gap takes the implant of its
# neighbours (with LVT fillers alone it stopped on DPL-0050, run r12).
filler_placement $filler_cells
global_connect
check_placement -verbose

# Report
set report [open $reports/route.txt w]
puts $report "antenna violations     $antenna_violations"
puts $report "router violations      $router_violations"
close $report
puts [exec cat $reports/route.txt]

write_db $flow_build/5_route.odb
