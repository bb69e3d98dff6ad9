# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps under every M9
# pair, and an M8 and M9 mesh of 2 um straps at a 4.4 um pitch per rail.
# Over each SRAM its own M5 straps cross the M4 supply bars, and over the
# pointer SRAMs also M6 straps join those to M7. The core is the L, so
# nothing is built over the notch.
#
# The widths and pitches are the variant "chosen" of flow/pdn_grid.tcl.
# Why each differs from runs r13 and r14 (IR estimate of flow/ir_estimate.tcl
# on r14's placed database, worst VDD node):
#   - the SRAMs draw most of the block's current (108 of 131 mW in the
#     estimate), and in the previous grid the pointer SRAMs' current ran
#     along M6 for several um to the nearest M7 landing: 43.6 mV (6.2%)
#     with that grid, 21.5 mV (3.1%) on VSS;
#   - M7 under every M9 pair instead of every second one shortens that run;
#   - M8 and M9 at their maximum width of 2 um and a pitch of 4.4 um lower
#     the mesh's resistance by about a third; M8 and M9 carry no signals;
#   - over each pointer SRAM, M5 0.216 um at 1.08 um and M6 0.544 um at
#     2.16 um per rail carry its current up to M7.
# Together: 13.1 mV (1.9%) on VDD and 7.1 mV (1.0%) on VSS, for 1.0 point
# more of the M5 to M7 routing resources used at a trial global route
# (26.6% against 25.6%). The derivation is in doc/spec.rst.

source flow/setup.tcl
source flow/pdn_grid.tcl
read_stage_db 2_floorplan

pdn_grid_define [pdn_grid_variant chosen]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/3_pdn.odb
