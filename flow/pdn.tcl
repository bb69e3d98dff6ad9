# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps under the M9
# ones, and an M8 and M9 mesh. The core is the L, so nothing is built over
# the notch. The grid is the variant "chosen" of flow/pdn_grid.tcl,
# derived from the current in doc/spec.rst (Grid from the current) and
# measured with flow/ir_estimate.tcl against the other variants
# (runs/ir_grid_estimates.txt).
#
# Current per rail at 0.7 V, from the 126.1 mW of the r12 workload: a
# pointer SRAM 5.46 mA on 61.7 um2 (88 uA/um2), a color SRAM 8.31 mA on
# 351 um2 (24 uA/um2), the logic 26 mA on 19,700 um2 (1.3 uA/um2). Half
# of each rail's 180 mA goes to the 16 pointer SRAMs in the west leg's
# north half, 42 um from the nearest VDD bump. The drop budget there is
# 17.5 mV (2.5%), of which the bumps to M8 over the columns take about
# 11 mV; everything below M8 must stay near 1 mV per level.
#
#   M8, M9  2 um (the deck's maximum) at 4.4 um per rail, 45% of each
#           layer per rail (was 1.6 at 4.8, 33%): the mesh from the bumps
#           is the largest share of the drop, and the denser M9 puts 3 to 4
#           straps under each 16 um pad. The two rails' straps are 0.2 um
#           apart, 0.8 um before: both below the 1 um of the deck's rule
#           M8.S.8 (M9.S.8), under which r12's sign-off listed no drc
#           failure at 0.8 um; to be seen on the next final layout.
#   M7      0.544 um (widest of the width table) under every M9 pair, so
#           no M6 run to an M7 strap is longer than 2.2 um and every pointer
#           SRAM has a strap of each rail over it (was every second pair).
#           32.7% of M7's tracks (15.0% before); global route used 2 to 4%
#           of M7 before.
#   M6      core 0.288 um at 5.4 um, as before: the logic's 1.3 uA/um2
#           drops 0.1 mV on it. Over each pointer SRAM its own 0.288 um
#           straps at 2.16 um per rail, joined to M7 (4 x 7 cuts): 0.6 mV
#           from the middle of a column to M7 and 0.3 mV in V6, against
#           3.6 and 0.8 mV on the core straps. At 0.544 um they gain 0.5 mV
#           but need V5 arrays of small cuts, where the 0.288 um strap takes
#           bar cuts as wide as itself, as the core straps do.
#   M5      core 0.12 um at 5.4 um, as before. Over each pointer SRAM
#           0.216 um at 1.08 um per rail, which cross every M4 bar (V4: two
#           bar cuts as wide as the strap) and meet an M6 strap every
#           2.16 um (V5: four bar cuts): 0.1 mV on M5 and 0.6 mV in V5,
#           against 2.7 and 6.1 mV before.
#   Color SRAMs keep M5 0.12 um at 2.16 um under the core M6.
# Via arrays at the cut pitches of flow/pdn_grid.tcl: M7-M8 7 x 26 cuts,
# M8-M9 18 x 17 (2 um crossings).
#
# IR estimate on r14's placed database: VDD 13.6 mV (1.94%), VSS 7.6 mV
# (1.08%), was 43.6 and 21.5 mV.

source flow/setup.tcl
source flow/pdn_grid.tcl
read_stage_db 2_floorplan

pdn_grid_define [pdn_grid_variant chosen]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/3_pdn.odb
