# One ECO round on a routed database: timing repair with extracted
# parasitics, then the changed nets routed again. The caller sets
# eco_from and eco_to (stages), eco_from_drc (the router's markers of the
# input database, a report name), eco_setup_margin and eco_hold_margin (ps)
# eco_clock_slew_limit (ps at the slow corner; 0: no clock-gate repair)
# and eco_lock_unchanged (1: cells that the repair did not add, move or
# resize are locked while the new ones are legalized, so that only those
# move and fewer nets are routed again). Where setup and hold are met at
# both corners and no pin is over a limit, the database passes through
# unchanged. flow/eco.tcl is the first round, written before this file
# and doing the same with the routed database, margins of 5 ps and no
# locking; flow/eco_second.tcl is the second.

source flow/corners.tcl
set ::clock_tree_built 1

# The count of design-rule violations without the fanout term: OpenSTA's
# fanout check crashed (signal 11 in CheckFanouts::check) on run r15's
# routed database with both corners' parasitics read. Neither the SDCs nor
# the kit's Liberty files set a maximum fanout, so the term is always 0.
proc design_rule_violations { } {
  unset_case_analysis [get_ports scan_mode]
  set count [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set_case_analysis 0 [get_ports scan_mode]
  return $count
}

read_stage_db $eco_from
set_signal_layers
set_clock_wire_rc

# Row fillers of the three threshold flavours
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set block [ord::get_db_block]

# Worst slack of one corner, in ps
proc corner_slack { corner min_max } {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]]
}
proc timing_line { label } {
  return [format "%-22s setup %s, tns %.0f (slow), hold %s (slow), %s (fast)" $label \
    [corner_slack slow max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]] \
    [corner_slack slow min] [corner_slack fast min]]
}

# Place and master of every cell, to find what the repair changed
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}

# Parasitics from the kit's extraction rules, as the final stage has them,
# extracted in a session of their own (flow/extract.tcl)
proc extract_in_own_session { db spef } {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -exit -threads 4 \
    flow/extract.tcl >& $::flow_build/logs/${::eco_to}_extract.log
}
extract_in_own_session $flow_build/$eco_from.odb $flow_build/$eco_from.spef
foreach corner $corners {
  read_spef -corner $corner $flow_build/$eco_from.spef
}
# Clock-pin slew at the slow corner with the extracted wires. Sign-off
# holds clock pins to 60 ps at the typical corner, about 85 ps here.
proc eco_sink_slews { gate } {
  set slews {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend slews [list $iterm $pin [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]]
  }
  return $slews
}
proc eco_worst_sink_slew { gate } {
  set worst 0.0
  foreach pair [eco_sink_slews $gate] {
    set worst [expr { max($worst, [lindex $pair 2]) }]
  }
  return $worst
}
proc eco_gates_over { limit } {
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [eco_worst_sink_slew $inst] > $limit } {
      lappend over $inst
    }
  }
  return $over
}

# Each clock gate over the limit steps up one size at a time until it
# meets it or has the largest size. The registers of a gate that still
# misses it, whose wire is too long for any gate, get a clock buffer of
# their own at their centre.
proc eco_repair_clock_slew { limit } {
  set gate_masters {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R \
    ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps 0
  foreach gate [eco_gates_over $limit] {
    while { [eco_worst_sink_slew $gate] > $limit } {
      set size [lsearch -exact $gate_masters [[$gate getMaster] getName]]
      if { $size < 0 || $size == [llength $gate_masters] - 1 } {
        break
      }
      $gate swapMaster [[ord::get_db] findMaster [lindex $gate_masters [expr { $size + 1 }]]]
      incr steps
    }
  }
  set buffers 0
  foreach gate [eco_gates_over $limit] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pair [eco_sink_slews $gate] {
      lassign $pair iterm pin slew
      if { $slew <= $limit } {
        continue
      }
      lappend pins $pin
      set box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] \
      -buffer_name [$gate getName]_slew_buffer -net_name [$gate getName]_slew_buffered
    incr buffers
  }
  set left [llength [eco_gates_over $limit]]
  return "clock gates: $steps size steps, $buffers buffers, $left gates over $limit ps at the slow corner"
}

set timing_lines [list [timing_line "routed, extracted"]]
puts [lindex $timing_lines end]

# The flow's view holds the paths of every mode (view.tcl), so the hold
# repair below serves func, bist and shift at both corners.
set needs_setup [expr { [corner_slack slow max] < 0 }]
set needs_hold [expr { [corner_slack slow min] < 0 || [corner_slack fast min] < 0 }]
set design_violations [design_rule_violations]
lappend timing_lines [format "%-22s %d pins over slew or capacitance limits" "" $design_violations]
puts [lindex $timing_lines end]
set needs_design [expr { $design_violations > 0 }]
set clock_gates_over [expr { $eco_clock_slew_limit > 0 ? [llength [eco_gates_over $eco_clock_slew_limit]] : 0 }]
lappend timing_lines [format "%-22s %d clock gates with a register clock pin over %s ps" "" $clock_gates_over $eco_clock_slew_limit]
puts [lindex $timing_lines end]
set changed_nets 0
if { $needs_setup || $needs_hold || $needs_design || $clock_gates_over > 0 } {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  if { $clock_gates_over > 0 } {
    lappend timing_lines [format "%-22s %s" "" [eco_repair_clock_slew $eco_clock_slew_limit]]
    puts [lindex $timing_lines end]
  }
  repair_design_all_nets
  if { $needs_setup } {
    set sta_crpr_enabled 0
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    set sta_crpr_enabled 1
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  set locked {}
  if { $eco_lock_unchanged } {
    set changed [cell_states]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $before $name] && [dict get $before $name] == [dict get $changed $name]
           && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of every new, moved or resized cell lose their wires, so that the
  # router connects them again
  set after [cell_states]
  set touched {}
  dict for { name state } $after {
    if { ![dict exists $before $name] || [dict get $before $name] != $state } {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set changed_nets [dict size $touched]
  global_route -end_incremental
  detailed_route -output_drc $reports/${eco_to}_drc.rpt -verbose 1 -droute_end_iter 30
  set router_violations [detailed_route_num_drvs]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  lappend timing_lines [timing_line "after ECO, estimated"]
  puts [lindex $timing_lines end]
  lappend timing_lines [format "%-22s %d pins over slew or capacitance limits" "" [design_rule_violations]]
  puts [lindex $timing_lines end]
} else {
  # The routing stage's list of violations stands for this database
  file copy -force $reports/$eco_from_drc.rpt $reports/${eco_to}_drc.rpt
  set router_violations "unchanged"
}

set report [open $reports/${eco_to}.txt w]
foreach line $timing_lines {
  puts $report $line
}
puts $report "nets routed again      $changed_nets"
puts $report "router violations      $router_violations"
close $report
puts [exec cat $reports/${eco_to}.txt]

write_db $flow_build/$eco_to.odb
