# First ECO round, on the routed database: repair to margins of 5 ps,
# without locking the cells that it does not change (flow/eco_round.tcl).

set eco_from 5_route
set eco_from_drc route_drc
set eco_to 5_2_eco
set eco_setup_margin 5
set eco_hold_margin 5
set eco_lock_unchanged 0
set eco_clock_slew_limit 0
source flow/eco_round.tcl
