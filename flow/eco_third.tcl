# Third ECO round, on the second round's database. In run r15 the second
# round left setup at -36.0 ps (SS): 64 of the 68 failing endpoints were
# the spill gather's column-address registers, on one clock gate split in
# four parts, clocked 59 ps before the registers that launch their logic,
# and the repairs of the sized cells were judged without wires on the
# nets they changed. It also left 28 pins over the 320 ps slew limit on
# six nets that the resizer, blind to their extracted wires, did not see.
# This round delays the clock of such gates and registers where their
# launched paths and hold allow it, buffers the nets within 10 ps of the
# slew limit on the extracted wires, then repairs what is left to margins
# of 10 ps (setup) and 5 ps (hold), with the unchanged cells locked.

set eco_from 5_3_eco
set eco_from_drc 5_3_eco_drc
set eco_to 5_4_eco
set eco_setup_margin 10
set eco_hold_margin 5
set eco_lock_unchanged 1
set eco_clock_slew_limit 75
set eco_skew_margin 15
set eco_slew_margin 10
set eco_port_buffer_limit 5
source flow/eco_round.tcl
