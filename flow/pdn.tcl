# Power grid: M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
# in which each supply takes a third of the layer. M7 carries short straps
# under the M9 ones that join M6 to M8. The core is the L, so nothing is
# built over the notch.

source flow/setup.tcl
read_stage_db 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 straps may be at most 2 um wide. One M7 strap pair lies under
# every second M9 pair. Under every fourth (run r12) the current of the
# SRAMs ran along M6 for up to 9.6 um to reach M7, and the pointer banks
# dropped 6.2% on VDD; every second pair halves that run for 6.8% more of
# the M7 tracks (13.6% in all).
set mesh_width 1.6
set mesh_pitch [expr { 3 * $mesh_width }]
set mesh_spacing [expr { $mesh_pitch / 2 - $mesh_width }]
set landing_width 0.544
add_pdn_stripe -grid core -layer M7 -width $landing_width \
  -spacing [expr { $mesh_pitch / 2 - $landing_width }] \
  -pitch [expr { 2 * $mesh_pitch }] -offset [expr { ($mesh_width - $landing_width) / 2 }]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars across the whole macro. Denser M5 straps
# over each macro cross every bar and join the core grid's M6.
define_pdn_grid -name sram -macro -cells {fakeram7_64x21 fakeram7_256x32} \
  -voltage_domains CORE -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_build/3_pdn.odb
