# Views of the final database for chip integration, written to build/views/.
# A session without a mode writes the Liberty timing model of its corner, in
# func mode; the slow one also writes the abstract, the netlists and the
# parasitics. A session with a mode writes that mode's constraints as read
# on the database, at the slow corner, whose rclk window covers both.
# Usage: CORNERS=slow|fast [MODE_SDC=constraints/MODE.sdc] openroad -exit flow/views.tcl
#   env VIEWS_DB, default $FLOW_BUILD/6_final.odb
#   env VIEWS_SPEF, its extracted parasitics, default beside it

source flow/corners.tcl

# With both corners loaded, a timing model takes the slow clock arrivals
if { [llength $corners] != 1 } {
  error "views: name one corner in CORNERS"
}
set corner [lindex $corners 0]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set library_code [dict create slow ss fast ff]

set stage_db $flow_build/6_final.odb
if { [info exists ::env(VIEWS_DB)] } {
  set stage_db $::env(VIEWS_DB)
}
set stage_spef [file rootname $stage_db].spef
if { [info exists ::env(VIEWS_SPEF)] } {
  set stage_spef $::env(VIEWS_SPEF)
}
foreach file [list $stage_db $stage_spef] {
  if { ![file exists $file] } {
    error "views: no $file"
  }
}
set views build/views
file mkdir $views

read_db $stage_db
read_spef $stage_spef
set design [[ord::get_db_block] getName]

if { [info exists ::env(MODE_SDC)] } {
  # Constraints of one mode, with the port budgets' reference registers
  # as the database's clock trees give them. One mode a session: OpenSTA
  # crashes on a second mode in the same session.
  set mode [file rootname [file tail $::env(MODE_SDC)]]
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
} else {
  # Timing model in func mode
  # write_timing_model counts an input's driving cell into every arc, the
  # clock's too, and a port's load into its pin capacitance. Neither can
  # be undone once timed, so both are skipped while the constraints are
  # read: the parent drives and loads the ports.
  foreach command {set_driving_cell set_load} {
    rename ::$command ::sdc_$command
    proc ::$command { args } { }
  }
  read_sdc $::env(FUNC_SDC)
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  set code [dict get $library_code $corner]
  write_timing_model -library_name ${design}_$code -cell_name $design \
    $views/${design}_$code.lib

  if { $corner == "slow" } {
    # Abstract with the L outline
    write_abstract_lef -bloat_occupied_layers $views/${design}_rectangle.lef
    exec python3 flow/lef_outline.py $views/${design}_rectangle.lef $views/$design.lef
    file delete $views/${design}_rectangle.lef

    # Netlists, without and with the supply pins
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v

    # The parasitics that the final stage extracted
    file copy -force $stage_spef $views/$design.spef
  }
}
