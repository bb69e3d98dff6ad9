# Grid variants measured only by the IR estimate, beside those of
# flow/pdn_grid.tcl (which the flow's grid stage reads, so that file stays
# as the run that used it had it). Sourced by flow/ir_grid.tcl after it.
#   r12           M7 under every fourth M9 pair: the grid of run r12
#   ptr_m6_0288   the flow's grid with the pointer SRAMs' own M6 straps at
#                 0.288 um instead of 0.544 um (bar cuts in V5, as the core's)
dict set pdn_grid_variants r12 {m7_per_mesh 0.25}
dict set pdn_grid_variants ptr_m6_0288 \
  [concat [dict get $pdn_grid_variants chosen] {ptr_m6_width 0.288}]
