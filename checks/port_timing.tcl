# Flat timing of every port of a database at one corner, for the check of
# the Liberty timing models (checks/model_vs_flat.py). It times the ports as
# write_timing_model does: the functional constraints without the ports'
# driving cells (so an input changes with an ideal edge) and with each
# input's delay at 0, so that an arc is the path inside the block alone.
# The outputs keep the constraints' 10 fF load, at which the check reads
# the models' clock-to-output tables.
#
# For each input, rise and fall, and each clock edge of the registers it
# reaches (the worst path to every endpoint):
#   setup = data delay from the pin - clock delay to the register + setup time
#   hold  = clock delay to the register - data delay from the pin + hold time
# and for each output, rise and fall, and each clock that launches it:
#   clock-to-output = latest (c2o_max) and earliest (c2o_min) arrival at the
#   pin after the clock's edge at the clock pin.
#
# Two passes. The "model" pass takes out what write_timing_model takes
# out: the on-chip-variation derates and the source latency of the rclk
# window (the parent times its own divider). The "derated" pass keeps
# both, so that the check can say how far the models stand from the
# sign-off view.
#
# Usage: CORNERS=slow|fast openroad -no_init -exit checks/port_timing.tcl
#   env PORT_DB, PORT_SPEF: the database and its parasitics
#   env PORT_REPORT: the report written
#   env FUNC_SDC, FLOW_BUILD: as for the flow

source flow/corners.tcl

foreach name {PORT_DB PORT_SPEF} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "port timing: no file in $name"
    exit 1
  }
}
if { ![info exists ::env(PORT_REPORT)] } {
  puts "port timing: name the report in PORT_REPORT"
  exit 1
}
if { [llength $corners] != 1 } {
  puts "port timing: name one corner in CORNERS"
  exit 1
}
set corner [lindex $corners 0]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1

read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

# The constraints without driving cells and port delays, which are set
# below
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command { args } { }
}
read_sdc $::env(FUNC_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
set_propagated_clock [all_clocks]

# Clock source ports, and the other inputs, each from the first clock at
# 0: the arcs below are measured from the pin, so the clock that an input
# delay names only sets which edges pair up, not the delays
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set first_clock [lindex [all_clocks] 0]
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction == "input" && ![dict exists $clock_ports $name] } {
    lappend data_inputs $port
  } elseif { $direction == "output" } {
    lappend outputs $port
  }
}
set_input_delay 0 -clock $first_clock $data_inputs

proc ps { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

# The worst value of each key, the largest for "max" and setup and hold,
# the smallest for c2o_min
proc keep { key value larger } {
  global arcs
  if { ![dict exists $arcs $key] } {
    dict set arcs $key $value
  } elseif { $larger && $value > [dict get $arcs $key] } {
    dict set arcs $key $value
  } elseif { !$larger && $value < [dict get $arcs $key] } {
    dict set arcs $key $value
  }
}

# Setup and hold arcs of one input, one transition at the pin
proc input_arcs { pass port rf } {
  global through_paths unclocked_ends endpoints
  set name [get_full_name $port]
  # The search is bounded by the endpoints in the pin's fan-out, which
  # makes it some fifty times faster than one over every endpoint
  if { ![dict exists $endpoints $name] } {
    dict set endpoints $name [get_fanout -from $port -endpoints_only -flat]
  }
  if { [llength [dict get $endpoints $name]] == 0 } {
    return
  }
  set ends [find_timing_paths -${rf}_from $port -to [dict get $endpoints $name] -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    if { [$end is_output_delay] } {
      # A path from an input to an output: none is expected, as every
      # port has a register. Counted, and the check fails on it.
      incr through_paths
      continue
    }
    # The register's clock edge. A path under set_max_delay has its
    # register's edge; one without any edge makes no arc in the model
    # either, and is counted.
    set clock_edge [$end target_clk_edge]
    if { $clock_edge == "NULL" } {
      incr unclocked_ends
      continue
    }
    set clock [get_name [sta::ClockEdge_clock $clock_edge]]
    set edge [expr { [sta::ClockEdge_transition $clock_edge] == "^" ? "rising" : "falling" }]
    # The data delay from the pin to the register, whatever edge launched it
    set points [get_property $end points]
    set delay [expr { [[lindex $points end] arrival] - [[lindex $points 0] arrival] }]
    set clock_delay [$end target_clk_delay]
    set margin [$end margin]
    if { [$end min_max] == "max" } {
      set kind setup
      set value [expr { $delay - $clock_delay + $margin }]
    } else {
      set kind hold
      set value [expr { $clock_delay - $delay + $margin }]
    }
    keep [list $pass $name $kind $clock $edge $rf] [ps $value] 1
  }
}

# Clock-to-output arcs of one output: every path that reaches its pin,
# by the clock port at its far end
proc output_arcs { pass port } {
  global clock_ports through_paths
  set name [get_full_name $port]
  set vertex [lindex [sta::Pin_vertices [sta::get_port_pin $port]] end]
  foreach min_max {max min} {
    # Brings the vertex's arrivals up to date
    sta::vertex_worst_arrival_path $vertex $min_max
    foreach rf {rise fall} {
      set iterator [$vertex path_iterator $rf $min_max]
      while { [$iterator has_next] } {
        set path [$iterator next]
        set source [get_full_name [lindex [$path pins] end]]
        if { ![dict exists $clock_ports $source] } {
          incr through_paths
          continue
        }
        set clock [dict get $clock_ports $source]
        keep [list $pass $name c2o_$min_max $clock rising $rf] [ps [$path arrival]] \
          [expr { $min_max == "max" }]
      }
      $iterator finish
    }
  }
}

set arcs [dict create]
set endpoints [dict create]
set through_paths 0
set unclocked_ends 0
set report [open $::env(PORT_REPORT).new w]
puts $report "port timing of $::env(PORT_DB)"
puts $report "parasitics $::env(PORT_SPEF)"
puts $report "corner $corner"
puts $report "constraints $::env(FUNC_SDC)"

foreach pass {derated model} {
  if { $pass == "model" } {
    unset_timing_derate
    foreach clock [all_clocks] {
      unset_clock_latency -source $clock
    }
  }
  foreach port $data_inputs {
    foreach rf {rise fall} {
      input_arcs $pass $port $rf
    }
  }
  foreach port $outputs {
    output_arcs $pass $port
  }
  # The reference of the port budgets, as the constraints measure it
  foreach clock [all_clocks] {
    puts $report "mean_arrival $pass [get_name $clock] [format %.3f [mean_clock_arrival [get_name $clock]]]"
  }
}

# Every port, with what holds it
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set role data
  if { [dict exists $clock_ports $name] } {
    set role clock
  } elseif { [sta::pin_case_logic_value $pin] in {0 1} } {
    set role case_[sta::pin_case_logic_value $pin]
  }
  puts $report "port $name [get_property $port direction] $role"
}
foreach key [lsort [dict keys $arcs]] {
  puts $report "arc [join $key] [dict get $arcs $key]"
}
puts $report "through_paths $through_paths"
puts $report "unclocked_ends $unclocked_ends"
puts $report "end of report: [llength [get_ports *]] ports, [dict size $arcs] arcs"
close $report
file rename -force $::env(PORT_REPORT).new $::env(PORT_REPORT)
puts "port timing: [llength [get_ports *]] ports, [dict size $arcs] arcs, $through_paths paths from input to output, in $::env(PORT_REPORT)"
