# Power grid definitions, shared by the flow's grid stage (flow/pdn.tcl)
# and the grid variants of the IR estimate (flow/ir_grid.tcl). Each
# variant is a dict of strap widths and pitches; pdn_grid_define turns one
# into define_pdn_grid, add_pdn_stripe and add_pdn_connect commands. The
# grid itself is built by pdngen afterwards. Widths, pitches and offsets
# in um. Each rail has one strap per pitch on every layer.
#
#   m5_width m5_spacing m5_pitch m5_offset   core M5 straps (vertical)
#   m6_width m6_spacing m6_pitch m6_offset   core M6 straps (horizontal);
#                                 the spacing is that between the VDD
#                                 strap and the VSS strap of a pair
#   m7_width m7_per_mesh          M7 straps: m7_per_mesh per M9 pitch (1: one
#                                 under every M9 pair, 0.5: under every
#                                 second pair, 2: also one between)
#   mesh_width mesh_pitch         M8 and M9 straps of each rail
#   col_m5_width col_m5_pitch     M5 straps over each color SRAM
#   col_m6_width col_m6_pitch     M6 straps over each color SRAM (0: none,
#                                 the core M6 straps pass over it)
#   ptr_m5_width ptr_m5_pitch     the same over each pointer SRAM
#   ptr_m6_width ptr_m6_pitch
#   cut_pitch_67 cut_pitch_78 cut_pitch_89  via cut pitch above M6
#
# The flow builds the variant "chosen" (flow/pdn.tcl, where its figures are
# explained); the others were measured against it with the IR estimate
# (runs/ir_grid_estimates.txt).

# The grid of runs r13 and r14, from which the variants differ
set pdn_grid_base [dict create \
  m5_width 0.12 m5_spacing 0.072 m5_pitch 5.4 m5_offset 0.3 \
  m6_width 0.288 m6_spacing 0.096 m6_pitch 5.4 m6_offset 0.513 \
  m7_width 0.544 m7_per_mesh 0.5 \
  mesh_width 1.6 mesh_pitch 4.8 \
  col_m5_width 0.12 col_m5_pitch 2.16 col_m6_width 0 col_m6_pitch 0 \
  ptr_m5_width 0.12 ptr_m5_pitch 2.16 ptr_m6_width 0 ptr_m6_pitch 0 \
  cut_pitch_67 0.078 cut_pitch_78 0.078 cut_pitch_89 0.114]

# Variants: name, then the values that differ from the base. The pointer
# SRAMs' own grid when dense: M5 0.216 um at 1.08 um and M6 0.544 um at
# 2.16 um per rail.
set pdn_ptr_dense {ptr_m5_width 0.216 ptr_m5_pitch 1.08 ptr_m6_width 0.544 ptr_m6_pitch 2.16}
set pdn_col_dense {col_m5_width 0.216 col_m5_pitch 1.08 col_m6_width 0.544 col_m6_pitch 2.16}
set pdn_grid_variants [dict create \
  present {} \
  m7_all {m7_per_mesh 1} \
  m7_all_mesh_2um {m7_per_mesh 1 mesh_width 2.0} \
  m6_wide_mesh_2um {m7_per_mesh 1 m6_width 0.544 mesh_width 2.0} \
  m7_double {m7_per_mesh 2 m6_width 0.544 mesh_width 2.0} \
  sram_dense [list m7_per_mesh 1 m6_width 0.544 mesh_width 2.0 {*}$pdn_ptr_dense {*}$pdn_col_dense] \
  ptr_dense [list m7_per_mesh 1 m6_width 0.544 mesh_width 2.0 {*}$pdn_ptr_dense] \
  ptr_dense_m7_double [list m7_per_mesh 2 m6_width 0.544 mesh_width 2.0 {*}$pdn_ptr_dense] \
  ptr_dense_mesh_44_m6_wide [list m7_per_mesh 1 m6_width 0.544 mesh_width 2.0 mesh_pitch 4.4 {*}$pdn_ptr_dense] \
  mesh_44 {m7_per_mesh 1 mesh_width 2.0 mesh_pitch 4.4} \
  ptr_dense_mesh_44_m7_half [list m7_per_mesh 0.5 mesh_width 2.0 mesh_pitch 4.4 {*}$pdn_ptr_dense] \
  chosen [list m7_per_mesh 1 mesh_width 2.0 mesh_pitch 4.4 {*}$pdn_ptr_dense] \
]

proc pdn_grid_variant { name } {
  global pdn_grid_base pdn_grid_variants
  if { ![dict exists $pdn_grid_variants $name] } {
    error "pdn_grid: no variant $name (known: [dict keys $pdn_grid_variants])"
  }
  return [dict merge $pdn_grid_base [dict get $pdn_grid_variants $name]]
}

# Define the grids of one variant (a dict from pdn_grid_variant)
proc pdn_grid_define { grid } {
  dict with grid {}

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Core grid: M1 and M2 rails under the cell rows
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # M5 and M6: a VDD and VSS pair once per pitch
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset

  # M8 and M9 may be at most 2 um wide. The first M7 strap of each rail is
  # centred under that rail's first M9 strap; the others follow at the M7
  # pitch.
  set m7_pitch [expr { $mesh_pitch / $m7_per_mesh }]
  add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr { ($m7_per_mesh >= 2 ? $m7_pitch : $mesh_pitch) / 2 - $m7_width }] \
    -pitch $m7_pitch -offset [expr { ($mesh_width - $m7_width) / 2 }]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width \
    -spacing [expr { $mesh_pitch / 2 - $mesh_width }] -pitch $mesh_pitch -offset 0
  add_pdn_stripe -grid core -layer M9 -width $mesh_width \
    -spacing [expr { $mesh_pitch / 2 - $mesh_width }] -pitch $mesh_pitch -offset 0

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default via arrays above M6 break the cut spacing rules of the kit's deck
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_67
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_78
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_89

  # SRAMs: their supply pins are M4 bars across the whole macro. M5 straps
  # over each macro cross every bar and join the core grid's M6, or M6
  # straps of the macro's own that join the core grid's M7.
  foreach {kind master} {col fakeram7_256x32 ptr fakeram7_64x21} {
    set m5_width_here [set ${kind}_m5_width]
    set m5_pitch_here [set ${kind}_m5_pitch]
    set m6_width_here [set ${kind}_m6_width]
    set m6_pitch_here [set ${kind}_m6_pitch]
    define_pdn_grid -name sram_$kind -macro -cells $master \
      -voltage_domains CORE -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid sram_$kind -layer M5 -width $m5_width_here \
      -spacing [expr { $m5_pitch_here / 2 - $m5_width_here }] -pitch $m5_pitch_here -offset 0.5
    add_pdn_connect -grid sram_$kind -layers {M4 M5}
    if { $m6_width_here > 0 } {
      add_pdn_stripe -grid sram_$kind -layer M6 -width $m6_width_here \
        -spacing [expr { $m6_pitch_here / 2 - $m6_width_here }] -pitch $m6_pitch_here -offset 0.5
      add_pdn_connect -grid sram_$kind -layers {M6 M7} -cut_pitch $cut_pitch_67
    }
    add_pdn_connect -grid sram_$kind -layers {M5 M6}
  }
}
