# One hand-off view of a run's final database, written to build/views/ (or
# VIEWS_DIR). flow/views.mk runs one session per view, and per corner or
# mode where the view has one.
#
#   VIEW=lef      the LEF abstract with the L outline (flow/lef_outline.py)
#   VIEW=netlist  the netlist, without and with the supply pins
#   VIEW=spef     the parasitics extracted at the corner in CORNERS
#   VIEW=lib      the Liberty timing model at the corner in CORNERS, from
#                 the constraints of the functional mode and VIEWS_SPEF
#   VIEW=sdc      the constraints of the mode in MODE_SDC as read on the
#                 database, at the slow corner, whose rclk window covers both
#
# Usage: VIEW=... [CORNERS=slow|fast] [MODE_SDC=constraints/MODE.sdc]
#          openroad -no_init -exit flow/views.tcl
#   env VIEWS_DB, default $FLOW_BUILD/6_final.odb
#   env VIEWS_SPEF, the corner's parasitics, for VIEW=lib and VIEW=sdc

source flow/corners.tcl

set library_code [dict create slow ss fast ff]
set views build/views
if { [info exists ::env(VIEWS_DIR)] } {
  set views $::env(VIEWS_DIR)
}
file mkdir $views
set stage_db $flow_build/6_final.odb
if { [info exists ::env(VIEWS_DB)] } {
  set stage_db $::env(VIEWS_DB)
}
if { ![file exists $stage_db] } {
  error "views: no database $stage_db"
}
if { ![info exists ::env(VIEW)] } {
  error "views: name the view in VIEW: lef, netlist, spef, lib or sdc"
}
set view $::env(VIEW)

# A view of one corner has one corner loaded: with both, a timing model
# takes the slow clock arrivals, and the fast model hides hold
if { $view in {spef lib sdc} } {
  if { [llength $corners] != 1 } {
    error "views: name one corner in CORNERS"
  }
  set corner [lindex $corners 0]
  set code [dict get $library_code $corner]
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
}

# The parasitics of the corner, for the views that time the block
proc read_corner_spef { } {
  if { ![info exists ::env(VIEWS_SPEF)] || ![file exists $::env(VIEWS_SPEF)] } {
    error "views: no parasitics in VIEWS_SPEF"
  }
  read_spef $::env(VIEWS_SPEF)
}

read_db $stage_db
set design [[ord::get_db_block] getName]

if { $view == "lef" } {
  # write_abstract_lef covers the bounding box on every occupied layer;
  # lef_outline.py cuts the obstructions to the L and adds its outline
  write_abstract_lef -bloat_occupied_layers $views/${design}_rectangle.lef
  exec python3 flow/lef_outline.py $views/${design}_rectangle.lef $views/$design.lef
  file delete $views/${design}_rectangle.lef
} elseif { $view == "netlist" } {
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
} elseif { $view == "spef" } {
  # Extraction needs the routed wires: a database before detailed routing
  # has none, and would give a SPEF of pin capacitances only
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr routed
    }
  }
  if { $routed == 0 } {
    error "views: $stage_db has no routed signal wire to extract"
  }
  # The kit has one set of extraction rules (rcx_patterns.rules, one
  # density model, no corner of its own), so the SS and FF files hold the
  # same parasitics; each is extracted in the corner's own session so
  # that a kit with a rule set per corner would only change the file named
  # here.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$code.spef
} elseif { $view == "lib" } {
  read_corner_spef
  # write_timing_model counts an input's driving cell into every arc, the
  # clock's too (about 25 ps), and a port's load into its pin capacitance
  # and the clock-to-output tables. Neither can be undone once timed, so
  # both are skipped while the constraints are read: the parent drives and
  # loads the ports. checks/model_vs_flat.py compares the model with flat
  # timing that has no driving cell and reads the tables at 10 fF.
  foreach command {set_driving_cell set_load} {
    rename ::$command ::sdc_$command
    proc ::$command { args } { }
  }
  read_sdc $::env(FUNC_SDC)
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  # The clocks' arrivals through the built trees
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$code -cell_name $design $views/${design}_$code.lib
} elseif { $view == "sdc" } {
  # Constraints of one mode, with the port budgets' reference registers
  # as the database's clock trees give them. One mode a session: OpenSTA
  # crashes on a second mode in the same session.
  if { ![info exists ::env(MODE_SDC)] } {
    error "views: name the mode's constraints in MODE_SDC"
  }
  read_corner_spef
  set mode [file rootname [file tail $::env(MODE_SDC)]]
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
} else {
  error "views: unknown view $view: lef, netlist, spef, lib or sdc"
}
