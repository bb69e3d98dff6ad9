# Fourth ECO round, on the third round's database (make eco-fourth), not in
# the chain to the final database. Tried in run r17: setup stayed at
# -5.7 ps (SS) and its total went from -11.3 to -61.6 ps, since a single
# buffer at the middle of the far loads still drove them over long wires
# and slowed loads that had met timing (runs/runs.rst, run r17). In the
# trial of the third round on run r15's
# database, three spill-data registers were left at -5.7 ps (SS), behind
# select nets of the spill packer whose wires reach the far loads about
# 70 ps late. This round adds a buffer for the far loads of each net whose
# wire delays a path under 15 ps by more than 30 ps, besides the steps of
# the third round.

set eco_from 5_4_eco
set eco_from_drc 5_4_eco_drc
set eco_to 5_5_eco
set eco_setup_margin 10
set eco_hold_margin 5
set eco_lock_unchanged 1
set eco_clock_slew_limit 85
set eco_skew_margin 15
set eco_slew_margin 10
set eco_wire_limit 30
source flow/eco_round.tcl
