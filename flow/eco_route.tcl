# Detailed route, fill and connection of one ECO round, in a session of
# its own (flow/eco_round.tcl starts it). The round's own session has
# repaired the database, destroyed the wires of the nets that it changed
# and run the incremental global route, and written the result as
#   ECO_ROUTE_FROM    the stage name of that unrouted database
# This session writes
#   ECO_ROUTE_TO      the stage name of the routed, filled database
#   ECO_ROUTE_DRC     the router's list of violations
#   ECO_ROUTE_COUNT   a file with the count of violations left
# and first destroys the wires of the nets named in
#   ECO_ROUTE_CLEAR   net names, possibly none
# which the round's session read from an earlier attempt's DRT-1231 lines.
#
# In run r22's third round the router, started in the round's own
# session, stopped with DRT-1231 on a pin of a net that the round had not
# changed. Started again in that session with that net's wire destroyed,
# it got past the pin but its violations stayed at about 1,000 after the
# fourth pass (490 shorts), while each earlier round had ended with none:
# a router that has stopped once is not run again in the same session.

source flow/setup.tcl
set ::clock_tree_built 1
read_stage_db $::env(ECO_ROUTE_FROM)
set_signal_layers
set block [ord::get_db_block]

foreach name $::env(ECO_ROUTE_CLEAR) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco route: net $name to clear is not in the database"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "eco route: the wire of $name is destroyed and routed again"
}

detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter 30
set router_violations [detailed_route_num_drvs]

# Row fillers of the three threshold flavours, as the routing stage has
# them
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

set count [open $::env(ECO_ROUTE_COUNT) w]
puts $count $router_violations
close $count
write_db $flow_build/$::env(ECO_ROUTE_TO).odb
