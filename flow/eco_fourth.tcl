# Fourth ECO round, on the third round's database. In run r17 the third
# round left setup at -5.4 ps (SS) on three spill-data registers behind
# select nets of the spill packer, whose routed trees reach the far loads
# about 70 ps after the driver; a buffer for the far loads (eco_wire_limit,
# tried in r17 as this round) gained 6 ps there and slowed other loads.
# This round gives each such buffer-driven net copies of its driver, one
# for each group of at most 32 loads by place, besides the steps of the
# third round. Run r19 (runs/runs.rst) ran it on r17's third-round
# database: setup +0.5 ps at SS, hold +0.2 ps at FF.

set eco_from 5_4_eco
set eco_from_drc 5_4_eco_drc
set eco_to 5_5_eco
set eco_setup_margin 10
set eco_hold_margin 5
set eco_lock_unchanged 1
set eco_clock_slew_limit 75
set eco_skew_margin 15
set eco_slew_margin 10
set eco_port_buffer_limit 5
set eco_split_limit 30
set eco_split_loads 32
source flow/eco_round.tcl
