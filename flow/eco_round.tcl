# One ECO round on a routed database: timing repair with extracted
# parasitics, then the changed nets routed again. The caller sets
#   eco_from, eco_to         the stages read and written
#   eco_from_drc             the router's markers of the input database
#                            (a report name)
#   eco_setup_margin, eco_hold_margin   ps
#   eco_clock_slew_limit     ps at the slow corner; 0: no clock-gate repair
#   eco_lock_unchanged       1: cells that the round did not add, move or
#                            resize are locked while the new ones are
#                            legalized, so that only those move and fewer
#                            nets are routed again
#   eco_skew_margin          ps; 0: no clock delay. Otherwise a clock gate
#                            or register whose setup slack is below it gets
#                            buffers ahead of its clock pin, where the
#                            paths that it launches and its hold allow
#   eco_wire_limit           ps; 0: none. Otherwise a net whose wire
#                            delays a setup path under eco_skew_margin by
#                            more than this gets a buffer for its far loads
#   eco_split_limit          ps; 0: none. Otherwise a buffer-driven net
#                            whose wire delays a setup path under
#                            eco_skew_margin by more than this gets copies
#                            of its driver, one for each group of at most
#                            eco_split_loads loads by place
#   eco_slew_margin          ps; 0: none. Otherwise each net with a pin
#                            within this margin of its slew limit on the
#                            extracted wires gets a buffer (below)
#   eco_port_buffer_limit    um; 0: none. Otherwise each output port's
#                            buffer farther than this from its pin is
#                            moved beside it (below)
# Where setup and hold are met at both corners and no pin is over a limit,
# the database passes through unchanged. flow/eco.tcl, flow/eco_second.tcl
# and flow/eco_third.tcl set the three rounds.
#
# The resizer has no estimate of its own on a routed database (EST-0027):
# it times a net that it changes without wires, and it found 7 of the 31
# nets over a slew limit in run r15's second round. Its own count after
# the round, from the global-routing estimate, read slews of about 30 ps
# where extraction reads over 300 on those nets, so the rounds no longer
# report it: the next stage's first line, on the extracted wires, is the
# round's result.

source flow/corners.tcl
set ::clock_tree_built 1
foreach { name value } { eco_skew_margin 0 eco_slew_margin 0 eco_wire_limit 0 eco_split_limit 0 eco_split_loads 32 \
                          eco_port_buffer_limit 0 } {
  if { ![info exists $name] } {
    set $name $value
  }
}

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

# The net of every pin of every cell but the fillers, to tell a round that
# changed nothing
proc connection_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match FILLER* [[$inst getMaster] getName]] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr { $net == "NULL" ? "" : [$net getName] }]
    }
    dict set states [$inst getName] $nets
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
# holds clock pins to 60 ps at the typical corner. Run r23 read 81.9 ps
# here on the pin that sign-off read at 62.4 ps (3 pins over 60 ps, under
# a packer row's clock gate), so 60 ps there is about 79 ps here; the
# rounds set 75 ps (85 ps until r23).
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

# Clock delay for setup (useful skew)
# A register whose setup slack is short gets its clock later, where the
# paths that it launches have slack to give and its hold allows it. Where
# the register hangs on a clock gate, the gate is the unit that is
# delayed, with all its registers, and the gate's enable counts as one of
# its endpoints. In run r15 the 64 registers of the spill gather's column
# addresses, on one gate split in four parts, were clocked 59 ps before
# the registers that launch their 27-cell logic (the gate tree and the
# register tree part at the clock port, so the derates of the whole
# insertion delay count), while the paths that they launch had over
# 640 ps of slack and their hold over 96 ps.
proc eco_clock_unit { pin } {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if { [string match ICG* $master] } {
    return $inst
  }
  set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
  if { $clock_pin == "" } {
    return ""
  }
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set driver_inst [$driver instance]
  if { [string match ICG* [get_property $driver_inst ref_name]] } {
    return $driver_inst
  }
  return $inst
}
# The registers that a unit clocks, and the cells whose data pins are its
# endpoints (the registers, and the gate for its enable)
proc eco_unit_registers { unit } {
  if { [string match ICG* [get_property $unit ref_name]] } {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins "[get_full_name $unit]/GCLK"]] \
      -filter "direction == input"]
    set registers {}
    foreach load $loads {
      lappend registers [$load instance]
    }
    return $registers
  }
  return [list $unit]
}
proc eco_worst { paths } {
  if { [llength $paths] == 0 } {
    return 1.0e6
  }
  return [get_property [lindex $paths 0] slack]
}
# Setup slack into the unit, setup slack of the paths it launches, and
# hold slack at either corner into every data pin of its cells: D, SI and
# SE of each register, ENA and SE of the gate, in ps. The view times the
# paths of every mode together (view.tcl: scan_en and the BIST select
# free), so the scan inputs' hold in shift mode is bounded here with the
# functional pins'. Release 1.0 left the scan inputs to the hold repair
# that follows, and its worst hold at the fast corner (+0.2 ps, run r19)
# was on the SI pins of two spill port registers that this step had
# delayed.
proc eco_data_pins { cell } {
  return [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
}
proc eco_unit_slacks { unit } {
  set registers [eco_unit_registers $unit]
  set ends $registers
  set data_pins {}
  foreach register $registers {
    lappend data_pins {*}[eco_data_pins $register]
  }
  if { [string match ICG* [get_property $unit ref_name]] } {
    lappend ends $unit
    lappend data_pins {*}[eco_data_pins $unit]
  }
  if { ![llength $data_pins] } {
    error "eco: no data pin on the cells of clock unit [get_full_name $unit]"
  }
  set setup_in [eco_worst [find_timing_paths -to $ends -path_delay max]]
  set setup_out [eco_worst [find_timing_paths -from $registers -path_delay max]]
  set hold_in [eco_worst [find_timing_paths -to $data_pins -path_delay min]]
  return [list $setup_in $setup_out $hold_in]
}
# Buffers go in one at a time while setup into the unit is under the
# margin, as long as the next one leaves the launched paths and hold
# within their margins. The next buffer is expected to cost what the
# previous ones did on average, the first one 30 ps of launched slack and
# 20 ps of hold (a clock tree stage's buffer, about 25 ps at the slow
# corner and 15 ps at the fast one).
proc eco_useful_skew { margin hold_margin } {
  set most_stages 4
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set unit [eco_clock_unit [get_property $path endpoint]]
    if { $unit != "" && [lsearch -exact $units [get_full_name $unit]] < 0 } {
      lappend units [get_full_name $unit]
    }
  }
  set delayed 0
  set buffers 0
  set refused 0
  foreach name $units {
    set unit [get_cells $name]
    set clock_pin [get_pins "$name/CLK"]
    set box [[sta::sta_to_db_inst $unit] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lassign [eco_unit_slacks $unit] setup_first out_first hold_first
    set stages 0
    set out_step 30.0
    set hold_step 20.0
    while { $stages < $most_stages } {
      lassign [eco_unit_slacks $unit] setup_in setup_out hold_in
      if { $stages > 0 } {
        set out_step [expr { max(($out_first - $setup_out) / $stages, 5.0) }]
        set hold_step [expr { max(($hold_first - $hold_in) / $stages, 5.0) }]
      }
      if { $setup_in >= $margin } {
        break
      }
      if { $setup_out - $out_step < $margin || $hold_in - $hold_step < $hold_margin } {
        break
      }
      # Names without the brackets of register names, which the SPEF
      # reader then failed to match (STA-1650 in run r16)
      regsub -all {[^A-Za-z0-9_]} $name _ plain
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin -location [list $x $y] \
        -buffer_name ${plain}_skew_$stages -net_name ${plain}_skewed_$stages
      incr stages
      incr buffers
    }
    lassign [eco_unit_slacks $unit] setup_in setup_out hold_in
    puts [format "clock delay %s: %d buffers; setup in %.1f -> %.1f, out %.1f -> %.1f, hold in %.1f -> %.1f ps" \
      $name $stages $setup_first $setup_in $out_first $setup_out $hold_first $hold_in]
    if { $stages > 0 } {
      incr delayed
    } else {
      incr refused
    }
  }
  return "clock delay: [llength $units] units under $margin ps, $delayed delayed with $buffers buffers, $refused left"
}

# Long wires on setup paths
# A net whose wire alone delays a setup path under the margin by more than
# the limit gets a buffer halfway between its driver and its far loads,
# which the buffer then drives: the loads at least half as far from the
# driver as the farthest load on such a path. In the trial of the third
# round on run r15's database, the three endpoints left (-5.7 ps at SS)
# shared a select net of the spill packer with 107 loads (BUFx12f,
# 68 fF), whose wire reached the far loads 71 ps after the driver with
# 213 ps of slew; the clock of their registers could not move (hold at
# their D pins 11 ps at FF).
proc eco_point_pin { point } {
  return [get_property $point pin]
}
# Nets whose wire delays a setup path under the margin by more than the
# limit: a dictionary from net name to the late load pins on such paths
proc eco_slow_wire_nets { margin wire_limit } {
  set far_pins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set pin [eco_point_pin $point]
      set arrival [get_property $point arrival]
      if { $previous != "" && [get_property $previous direction] == "output"
           && [get_property $pin direction] == "input"
           && $arrival - $previous_arrival > $wire_limit } {
        dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
      }
      set previous $pin
      set previous_arrival $arrival
    }
  }
  return $far_pins
}
proc eco_long_wires { margin wire_limit } {
  set far_pins [eco_slow_wire_nets $margin $wire_limit]
  set buffers 0
  set index 0
  dict for { net_name late } $far_pins {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 || [llength [get_property $driver clocks]] > 0 } {
      puts "long wire: net $net_name has [llength $driver] drivers or is a clock net, left alone"
      continue
    }
    lassign [eco_pin_place $driver] dx dy
    set reach 0.0
    foreach pin $late {
      lassign [eco_pin_place $pin] x y
      set reach [expr { max($reach, abs($x - $dx) + abs($y - $dy)) }]
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      lassign [eco_pin_place $pin] x y
      if { abs($x - $dx) + abs($y - $dy) >= $reach / 2.0 } {
        lappend far $pin
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
    }
    set count [llength $far]
    set cell [expr { $count > 16 ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R" }]
    set bx [expr { ($dx + $sum_x / $count) / 2.0 }]
    set by [expr { ($dy + $sum_y / $count) / 2.0 }]
    insert_buffer -buffer_cell $cell -load_pins $far -location [list $bx $by] \
      -buffer_name eco_wire_$index -net_name eco_wire_net_$index
    puts [format "long wire %s: %d of %d loads beyond %.1f um to %s at (%.1f, %.1f)" $net_name $count \
      [llength $loads] [expr { $reach / 2.0 }] $cell $bx $by]
    incr buffers
    incr index
  }
  return "long wires: [dict size $far_pins] nets with a wire over $wire_limit ps on a path under $margin ps, $buffers buffers"
}
# Split drivers of wide nets
# Run r17 tried one buffer for the far loads of such nets (above): the
# three endpoints gained 6 ps and other loads lost more, since the loads of
# the spill packer's select nets lie in a compact area (net5844: 107 loads
# in 28 x 18 um, 68 fF) and the delay is the routed tree's resistance on
# the low layers, not the distance. This step gives each such net, driven
# by a buffer, copies of its driver: the loads are grouped by place into
# groups of at most max_loads, the driver keeps the group nearest to it,
# and each other group gets a copy of the driver at its centre, fed from
# the driver's input net. No load gets a stage more; the driver's input
# net gets one load a copy. The changed nets are returned in
# ::eco_split_nets, since their load cells do not move and the router
# must still connect them again.
proc eco_split_drivers { margin wire_limit max_loads } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_split_nets {}
  set copies 0
  set index 0
  dict for { net_name late } [eco_slow_wire_nets $margin $wire_limit] {
    set net [$block findNet $net_name]
    set driver_pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if { [llength $driver_pin] != 1 || [llength [get_property $driver_pin clocks]] > 0 } {
      puts "split: net $net_name has [llength $driver_pin] drivers or is a clock net, left alone"
      continue
    }
    set driver [sta::sta_to_db_inst [$driver_pin instance]]
    set master [$driver getMaster]
    if { ![string match BUF* [$master getName]] } {
      puts "split: net $net_name is driven by [$master getName], not a buffer, left alone"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set groups [expr { int(ceil([llength $loads] / double($max_loads))) }]
    if { $groups < 2 } {
      puts "split: net $net_name has [llength $loads] loads, at most $max_loads, left alone"
      continue
    }
    # Groups by place: k-means on the load cells' centres, seeded by the
    # loads in order of x
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
                           [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    }
    set order [lsort -real -indices [lmap point $points { lindex $point 0 }]]
    set centres {}
    for { set g 0 } { $g < $groups } { incr g } {
      lappend centres [lindex $points [lindex $order [expr { int(($g + 0.5) * [llength $order] / $groups) }]]]
    }
    for { set pass 0 } { $pass < 20 } { incr pass } {
      set member {}
      foreach point $points {
        set best 0
        set best_distance Inf
        for { set g 0 } { $g < $groups } { incr g } {
          lassign [lindex $centres $g] cx cy
          lassign $point x y
          set distance [expr { abs($x - $cx) + abs($y - $cy) }]
          if { $distance < $best_distance } {
            set best $g
            set best_distance $distance
          }
        }
        lappend member $best
      }
      set new_centres {}
      for { set g 0 } { $g < $groups } { incr g } {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point $points m $member {
          if { $m == $g } {
            set sum_x [expr { $sum_x + [lindex $point 0] }]
            set sum_y [expr { $sum_y + [lindex $point 1] }]
            incr count
          }
        }
        if { $count == 0 } {
          lappend new_centres [lindex $centres $g]
        } else {
          lappend new_centres [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
        }
      }
      set centres $new_centres
    }
    # The driver keeps the group whose centre is nearest to it
    set box [$driver getBBox]
    set dx [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set dy [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set kept 0
    set kept_distance Inf
    for { set g 0 } { $g < $groups } { incr g } {
      lassign [lindex $centres $g] cx cy
      set distance [expr { abs($dx - $cx) + abs($dy - $cy) }]
      if { $distance < $kept_distance } {
        set kept $g
        set kept_distance $distance
      }
    }
    set input_iterm ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input_iterm $iterm
      }
    }
    set input_net [$input_iterm getNet]
    lappend ::eco_split_nets $net $input_net
    for { set g 0 } { $g < $groups } { incr g } {
      if { $g == $kept } {
        continue
      }
      set copy [odb::dbInst_create $block $master eco_split_$index]
      set copy_net [odb::dbNet_create $block eco_split_net_$index]
      $copy_net setSigType SIGNAL
      foreach iterm [$copy getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getName] == [[$input_iterm getMTerm] getName] } {
          $iterm connect $input_net
        } elseif { [$mterm getIoType] == "OUTPUT" } {
          $iterm connect $copy_net
        }
      }
      set count 0
      foreach iterm $loads m $member {
        if { $m == $g } {
          $iterm disconnect
          $iterm connect $copy_net
          incr count
        }
      }
      lassign [lindex $centres $g] cx cy
      $copy setLocation [expr { round($cx * $dbu) }] [expr { round($cy * $dbu) }]
      $copy setPlacementStatus PLACED
      lappend ::eco_split_nets $copy_net
      puts [format "split %s: copy eco_split_%d of %s drives %d of %d loads from (%.1f, %.1f)" \
        $net_name $index [$master getName] $count [llength $loads] $cx $cy]
      incr copies
      incr index
    }
  }
  return "split drivers: $copies copies on nets with a wire over $wire_limit ps on a path under $margin ps"
}

# Output port buffers beside their pins
# The placement stage puts a buffer beside each output pin, but later
# legalization and repair move some of them away. The timing model that the
# parent reads has no resistance for the wire from the buffer to the pin:
# in run r23 the buffer of l2_spill_data[116], 12.8 um from its pin (the
# farthest of 557 output buffers; 117 over 5 um), had a clock-to-output
# arc 9.0 ps faster in the model than in flat timing at the slow corner,
# against 6 ps allowed (make check-models), while the next farthest, at
# 9.7 um and less, stayed within it. Each output port whose net has one
# load, a buffer, farther from the pin than the limit gets that buffer
# moved to the pin, inside the core; legalization then puts it on the
# nearest free site, and its nets are routed again.
proc eco_port_buffers_far { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set pin_box [$bterm getBBox]
    set box [$inst getBBox]
    set distance [expr { (abs(([$pin_box xMin] + [$pin_box xMax]) - ([$box xMin] + [$box xMax])) \
      + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$box yMin] + [$box yMax]))) / 2.0 / $dbu }]
    if { $distance > $limit } {
      lappend far [list $inst $bterm $distance]
    }
  }
  return $far
}
proc eco_port_buffers { limit } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set farthest 0.0
  foreach entry [eco_port_buffers_far $limit] {
    lassign $entry inst bterm distance
    set farthest [expr { max($farthest, $distance) }]
    set pin_box [$bterm getBBox]
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2 }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
    $inst setLocation $x $y
    incr moved
  }
  return [format "port buffers: %d output buffers over %s um from their pin (farthest %.1f um) moved to it" \
    $moved $limit $farthest]
}

# Centre of a pin's instance, in um
proc eco_pin_place { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Slew on the extracted wires
# Each net with a pin within the margin of its slew limit at any corner
# gets one buffer. Where the driver's own slew is that high (a register
# with the scan flop's single drive strength, or a small gate on a long
# wire), the buffer goes beside the driver and drives the whole net. Where
# the driver is fast and the slew builds up along the wire, the buffer goes
# halfway between the driver and the late pins and drives those. In run
# r15 six nets held the 28 pins over 320 ps at SS: two scan flops and one
# NAND2x1 on 26 to 44 um, and three buffers of 7 to 28 loads on 59 to
# 70 um.
proc eco_slew_pins { threshold } {
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if { [llength $fields] >= 4 && [lindex $fields end] == "(VIOLATED)" } {
      lappend pins [lindex $fields 0]
    } elseif { [llength $fields] >= 1 && [string match "*VIOLATED*" $line] } {
      error "eco: unparsed slew line: $line"
    }
  }
  return $pins
}
proc eco_repair_signal_slew { margin } {
  set limit 320.0
  set threshold [expr { $limit - $margin }]
  unset_case_analysis [get_ports scan_mode]
  set pins [eco_slew_pins $threshold]
  set nets [dict create]
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    if { [llength [get_property $pin clocks]] > 0 } {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set at_driver 0
  set halfway 0
  set index 0
  dict for { net_name late } $nets {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts "slew: net $net_name has [llength $driver] drivers, left to repair_design"
      continue
    }
    set driver_box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set dx [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $dbu }]
    set dy [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $dbu }]
    set driver_slew [expr { max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]) }]
    set loads {}
    foreach pin $late {
      if { [get_property $pin direction] == "input" } {
        lappend loads $pin
      }
    }
    if { $driver_slew >= $threshold || [llength $loads] == 0 } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -location [list $dx $dy] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
      incr at_driver
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $loads {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      }
      set lx [expr { $sum_x / [llength $loads] }]
      set ly [expr { $sum_y / [llength $loads] }]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
        -location [list [expr { ($dx + $lx) / 2.0 }] [expr { ($dy + $ly) / 2.0 }]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
      incr halfway
    }
    incr index
  }
  set_max_transition $limit [current_design]
  set_case_analysis 0 [get_ports scan_mode]
  return "signal slew: [llength $pins] pins over $threshold ps on [dict size $nets] nets, $at_driver buffers at the driver, $halfway halfway"
}

set timing_lines [list [timing_line "routed, extracted"]]
puts [lindex $timing_lines end]

# The flow's view holds the paths of every mode (view.tcl), so the hold
# repair below serves func, bist and shift at both corners.
set needs_setup [expr { [corner_slack slow max] < 0 }]
set needs_skew [expr { $eco_skew_margin > 0 && [corner_slack slow max] < $eco_skew_margin }]
set needs_hold [expr { [corner_slack slow min] < 0 || [corner_slack fast min] < 0 }]
set design_violations [design_rule_violations]
lappend timing_lines [format "%-22s %d pins over slew or capacitance limits" "" $design_violations]
puts [lindex $timing_lines end]
set needs_design [expr { $design_violations > 0 }]
set slew_pins 0
if { $eco_slew_margin > 0 } {
  unset_case_analysis [get_ports scan_mode]
  set slew_pins [llength [eco_slew_pins [expr { 320.0 - $eco_slew_margin }]]]
  set_max_transition 320.0 [current_design]
  set_case_analysis 0 [get_ports scan_mode]
  lappend timing_lines [format "%-22s %d pins within %s ps of the slew limit" "" $slew_pins $eco_slew_margin]
  puts [lindex $timing_lines end]
}
set clock_gates_over [expr { $eco_clock_slew_limit > 0 ? [llength [eco_gates_over $eco_clock_slew_limit]] : 0 }]
lappend timing_lines [format "%-22s %d clock gates with a register clock pin over %s ps" "" $clock_gates_over $eco_clock_slew_limit]
puts [lindex $timing_lines end]
set far_port_buffers 0
if { $eco_port_buffer_limit > 0 } {
  set far_port_buffers [llength [eco_port_buffers_far $eco_port_buffer_limit]]
  lappend timing_lines [format "%-22s %d output port buffers over %s um from their pin" "" \
    $far_port_buffers $eco_port_buffer_limit]
  puts [lindex $timing_lines end]
}
set changed_nets 0
if { $far_port_buffers > 0 || $needs_setup || $needs_skew || $needs_hold || $needs_design || $slew_pins > 0 || $clock_gates_over > 0 } {
  set before [cell_states]
  set connections_before [connection_states]
  remove_fillers
  global_route -start_incremental
  if { $clock_gates_over > 0 } {
    lappend timing_lines [format "%-22s %s" "" [eco_repair_clock_slew $eco_clock_slew_limit]]
    puts [lindex $timing_lines end]
  }
  if { $needs_skew } {
    lappend timing_lines [format "%-22s %s" "" [eco_useful_skew $eco_skew_margin $eco_hold_margin]]
    puts [lindex $timing_lines end]
  }
  if { $eco_wire_limit > 0 && [corner_slack slow max] < $eco_skew_margin } {
    lappend timing_lines [format "%-22s %s" "" [eco_long_wires $eco_skew_margin $eco_wire_limit]]
    puts [lindex $timing_lines end]
  }
  if { $eco_split_limit > 0 && [corner_slack slow max] < $eco_skew_margin } {
    lappend timing_lines [format "%-22s %s" "" [eco_split_drivers $eco_skew_margin $eco_split_limit $eco_split_loads]]
    puts [lindex $timing_lines end]
  }
  if { $far_port_buffers > 0 } {
    lappend timing_lines [format "%-22s %s" "" [eco_port_buffers $eco_port_buffer_limit]]
    puts [lindex $timing_lines end]
  }
  if { $slew_pins > 0 } {
    lappend timing_lines [format "%-22s %s" "" [eco_repair_signal_slew $eco_slew_margin]]
    puts [lindex $timing_lines end]
  }
  repair_design_all_nets
  # Setup after the steps above, as the resizer sees it (new nets without
  # wires)
  set needs_setup [expr { [corner_slack slow max] < 0 }]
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

  # The detailed route, fill and connection run in a session of their own
  # (flow/eco_route.tcl), from the unrouted database that this session
  # writes. The router can stop with DRT-1231 on a pin that kept its old
  # wire on a net that the round did not change, when a new or moved
  # neighbour leaves the pin no access point (run r22, third round:
  # u_be.queue_data[6][189]$_DFFE_PP_/SE). The net of each pin that such
  # an attempt's log names then loses its wire as well, and a new session
  # routes the unrouted database again, up to three times. Any other
  # failure, or DRT-1231 with no new net named, stops the round.
  proc eco_pins_without_access { log } {
    set file [open $log]
    set text [read $file]
    close $file
    set pins {}
    foreach line [split $text "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        lappend pins $pin
      }
    }
    return [lsort -unique $pins]
  }
  proc eco_route_in_own_session { unrouted routed } {
    set block [ord::get_db_block]
    set cleared {}
    set count_file $::reports/${routed}_violations.txt
    file delete $count_file
    for { set attempt 1 } { 1 } { incr attempt } {
      set log $::flow_build/logs/${routed}_route_$attempt.log
      set failed [catch { exec env ECO_ROUTE_FROM=$unrouted ECO_ROUTE_TO=$routed \
        ECO_ROUTE_DRC=$::reports/${routed}_drc.rpt ECO_ROUTE_COUNT=$count_file \
        ECO_ROUTE_CLEAR=$cleared openroad -no_init -exit -threads [thread_count] \
        flow/eco_route.tcl >& $log } message]
      if { !$failed } {
        set file [open $count_file]
        set count [string trim [read $file]]
        close $file
        if { ![string is integer -strict $count] } {
          error "eco: the routing session wrote '$count' as its count of violations"
        }
        return $count
      }
      set pins [eco_pins_without_access $log]
      if { ![llength $pins] } {
        error "eco: the routing session failed (log $log): $message"
      }
      if { $attempt > 3 } {
        error "eco: the routing session stopped on DRT-1231 in $attempt attempts (log $log)"
      }
      set new 0
      foreach pin $pins {
        # The log escapes the brackets of a name; the database may not
        set slash [string last / $pin]
        set name [string range $pin 0 [expr { $slash - 1 }]]
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
          set inst [$block findInst [string map {"\\" ""} $name]]
        }
        if { $inst == "NULL" } {
          error "eco: DRT-1231 names $pin, whose cell is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm == "NULL" } {
          error "eco: DRT-1231 names $pin, which the cell does not have"
        }
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact $cleared [$net getName]] < 0 } {
          lappend cleared [$net getName]
          incr new
          puts "eco: DRT-1231 in attempt $attempt on $pin: net [$net getName] is cleared in the next"
        }
      }
      if { !$new } {
        error "eco: the routing session stopped on DRT-1231 and named no net not yet cleared (log $log)"
      }
    }
  }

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
  if { [info exists ::eco_split_nets] } {
    foreach net $::eco_split_nets {
      dict set touched [$net getName] $net
    }
  }
  set changed_nets [dict size $touched]
  if { $changed_nets == 0 && [connection_states] == $connections_before } {
    # The steps above changed no cell and no connection (run r23's fourth
    # round, whose router pass over the unchanged database took 25
    # minutes): the input database and its list of violations stand
    file copy -force $reports/$eco_from_drc.rpt $reports/${eco_to}_drc.rpt
    file copy -force $flow_build/$eco_from.odb $flow_build/$eco_to.odb
    set router_violations "unchanged (no cell or connection changed)"
  } else {
    global_route -end_incremental
    write_db $flow_build/${eco_to}_unrouted.odb
    set router_violations [eco_route_in_own_session ${eco_to}_unrouted $eco_to]
  }

} else {
  # The routing stage's list of violations stands for this database
  file copy -force $reports/$eco_from_drc.rpt $reports/${eco_to}_drc.rpt
  set router_violations "unchanged"
  write_db $flow_build/$eco_to.odb
}

set report [open $reports/${eco_to}.txt w]
foreach line $timing_lines {
  puts $report $line
}
puts $report "nets routed again      $changed_nets"
puts $report "router violations      $router_violations"
close $report
puts [exec cat $reports/${eco_to}.txt]
