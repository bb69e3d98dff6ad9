# Second ECO round, on the first round's database. In run r15 the first
# round repaired the routed database to its margins of 5 ps, but routing
# its 1,670 changed nets again (the new and resized cells, and every
# neighbour that legalization moved) left setup at -26.7 ps (SS) and hold
# at -11.2 ps (FF) in the extracted final layout. This round locks the
# cells that it does not change, so that only its own cells move, and
# repairs to margins of 10 ps. It also repairs the clock-pin slew: in r15
# two parts of one clock gate of the pointer banks' BIST address registers
# (15 and 8 registers) reached 107 and 285 ps at SS on their routed wires,
# which cross the pointer SRAM columns; the larger gate alone brought them
# to 69.8 and 215.8 ps (tried on r15's final database), so the registers
# of a gate still over the limit get a buffer beside them.

set eco_from 5_2_eco
set eco_from_drc 5_2_eco_drc
set eco_to 5_3_eco
set eco_setup_margin 10
set eco_hold_margin 10
set eco_lock_unchanged 1
set eco_clock_slew_limit 75
source flow/eco_round.tcl
