# Reading of a stage's worst setup endpoints by unit and by cause, at the
# slow corner in one mode, with the clocks as the stage has them (ideal
# before the trees, with the clock gates' lead of view.tcl; propagated
# after) and the placement's wire estimate.
# Clock-gating checks (a clock gate's enable pin) are endpoints of their
# clock's group and are read with the rest; they are also listed apart.
#
# Environment: STAGE (a database of the flow), MODE_SDC, READING_REPORT
# (the report file), READING_COUNT (endpoints, 100 by default), and
# READING_PROPAGATED=1 to propagate the clocks of a stage with trees.
#
# For each endpoint, its worst path gives:
#   levels   logic cells between the launch and the capture pin, buffers
#            and inverters left out
#   cells    the delay of the logic cells, ps
#   bufs     the buffers and inverters on the path, and their delay, ps
#   wires    the delay of the wires, ps
#   fanout   the largest number of loads of a net on the path
#   clock    the capture clock's arrival minus the launch clock's, ps
# and the cause, the first of these that holds:
#   port     the path starts or ends at a port
#   clock    the capture clock comes 20 ps or more before the launch clock
#   fanout   buffers and wires take a third of the data delay or more
#   wire     the wires alone take a quarter of it or more
#   depth    otherwise: logic cells take the time
# A unit is the first two levels of an instance's hierarchical name
# (u_spill.u_pack); ports are listed as 'port'.

source flow/setup.tcl
foreach name {STAGE MODE_SDC READING_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "timing_reading: the environment variable $name is not set"
  }
}
set count [expr { [info exists ::env(READING_COUNT)] ? $::env(READING_COUNT) : 100 }]
set propagated [expr { [info exists ::env(READING_PROPAGATED)] && $::env(READING_PROPAGATED) == 1 }]
set mode [file rootname [file tail $::env(MODE_SDC)]]
if { $propagated } {
  set ::clock_tree_built 1
}
read_stage_db $::env(STAGE) $::env(MODE_SDC)
if { $propagated } {
  set_propagated_clock [all_clocks]
} else {
  model_clock_gate_lead
}
estimate_parasitics -placement

proc is_port { pin } {
  return [get_property $pin is_port]
}

proc unit_of { pin } {
  if { [is_port $pin] } {
    return port
  }
  set parts [split [get_full_name [get_cells -of_objects $pin]] .]
  if { [llength $parts] < 2 } {
    return top
  }
  return [join [lrange $parts 0 [expr { min(1, [llength $parts] - 2) }]] .]
}

# The clock pin of a register's or gate's pin
proc clock_pin_of { pin } {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if { ![llength $clock_pin] } {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return [lindex $clock_pin 0]
}

# Pins of a path with their arrivals, launch to capture
proc path_points { path_end } {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return $points
}

set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if { [llength $path_ends] == 0 } {
  error "timing_reading: no timed path in mode $mode"
}
# The paths of every group come together; keep the worst $count
set keyed {}
foreach path_end $path_ends {
  lappend keyed [list [get_property $path_end slack] $path_end]
}
set keyed [lrange [lsort -real -index 0 $keyed] 0 [expr { $count - 1 }]]

set report [open $::env(READING_REPORT) w]
puts $report "Timing reading of $::env(STAGE), mode $mode, slow corner, [expr { $propagated ? {propagated clocks} : {ideal clocks with the clock gates' lead} }], placement parasitics (ps)"
puts $report "constraints $::env(MODE_SDC)"
puts $report [format "%-3s %8s %-6s %-18s %-18s %6s %6s %4s %6s %6s %6s %4s  %s" \
  rank slack cause start_unit end_unit levels cells bufs buf_ps wires clock fan "startpoint -> endpoint"]

set causes [dict create]
set units [dict create]
set gating {}
set rank 0
foreach entry $keyed {
  lassign $entry slack path_end
  incr rank
  set points [path_points $path_end]
  set start_pin [lindex $points 0 0]
  set end_pin [lindex $points end 0]
  set levels 0
  set buffer_delay 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set max_fanout 0
  set buffers 0
  for { set i 1 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points [expr { $i - 1 }]] previous_pin previous_arrival
    lassign [lindex $points $i] pin arrival
    set step [expr { $arrival - $previous_arrival }]
    if { ![is_port $previous_pin] && ![is_port $pin]
         && [get_full_name [get_cells -of_objects $previous_pin]] == [get_full_name [get_cells -of_objects $pin]] } {
      if { $i == 1 } {
        # the launch register's clock to output
        set cell_delay [expr { $cell_delay + $step }]
      } elseif { [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]] } {
        incr buffers
        set buffer_delay [expr { $buffer_delay + $step }]
      } else {
        incr levels
        set cell_delay [expr { $cell_delay + $step }]
      }
    } else {
      set wire_delay [expr { $wire_delay + $step }]
      set net [get_nets -quiet -of_objects $previous_pin]
      if { [llength $net] } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set max_fanout [expr { max($max_fanout, $loads) }]
      }
    }
  }
  set clock_skew 0.0
  if { $propagated && ![is_port $start_pin] && ![is_port $end_pin] } {
    set launch [get_property [clock_pin_of $start_pin] arrival_max_rise]
    set capture [get_property [clock_pin_of $end_pin] arrival_max_rise]
    set clock_skew [expr { $capture - $launch }]
  }
  set data_delay [expr { $cell_delay + $buffer_delay + $wire_delay }]
  if { [is_port $start_pin] || [is_port $end_pin] } {
    set cause port
  } elseif { $clock_skew <= -20.0 } {
    set cause clock
  } elseif { $data_delay > 0 && $buffer_delay + $wire_delay >= $data_delay / 3.0 } {
    set cause fanout
  } elseif { $data_delay > 0 && $wire_delay >= 0.25 * $data_delay } {
    set cause wire
  } else {
    set cause depth
  }
  set start_unit [unit_of $start_pin]
  set end_unit [unit_of $end_pin]
  dict incr causes $cause
  dict incr units $end_unit
  if { ![is_port $end_pin] && [string match ICG* [get_property [get_cells -of_objects $end_pin] ref_name]] } {
    lappend gating [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
  puts $report [format "%-3d %8.1f %-6s %-18s %-18s %6d %6.1f %4d %6.1f %6.1f %6.1f %4d  %s -> %s" \
    $rank $slack $cause $start_unit $end_unit $levels $cell_delay $buffers $buffer_delay $wire_delay \
    $clock_skew $max_fanout [get_full_name $start_pin] [get_full_name $end_pin]]
}

puts $report ""
puts $report "endpoints by cause:"
dict for { cause number } $causes {
  puts $report [format "  %-8s %4d" $cause $number]
}
puts $report "endpoints by unit:"
foreach { unit number } [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "  %-20s %4d" $unit $number]
}

# Ports: the worst path from the inputs and to the outputs of each port
# group, whether or not it is among the worst endpoints
puts $report ""
puts $report "ports: worst path of each group"
foreach prefix {be_ l2_ cmd_ axi_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
    if { ![llength $ports] } {
      error "timing_reading: no $direction port ${prefix}*"
    }
    set option [expr { $direction == "input" ? "-from" : "-to" }]
    set ends [find_timing_paths -path_delay max $option $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if { ![llength $ends] } {
      puts $report [format "  %-4s %-6s  no timed path" $prefix $direction]
      continue
    }
    set path_end [lindex $ends 0]
    puts $report [format "  %-4s %-6s %8.1f  %s -> %s" $prefix $direction [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Clock-gating checks: every clock gate's enable, worst first, also beyond
# the worst $count endpoints
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_enables {}
if { [llength $gate_cells] } {
  set gate_enables [get_pins -of_objects $gate_cells -filter "lib_pin_name == ENA"]
}
set gate_ends {}
if { [llength $gate_enables] } {
  set gate_ends [find_timing_paths -path_delay max -to $gate_enables -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
}
puts $report ""
puts $report "clock-gating checks: [llength $gate_enables] gate enables, worst 10"
if { ![llength $gate_enables] } {
  puts $report "  no clock gate in the design"
}
foreach path_end $gate_ends {
  puts $report [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
# Gate enables driven from an input port of each group
foreach prefix {be_ l2_ cmd_ axi_} {
  if { ![llength $gate_enables] } {
    break
  }
  set ports [get_ports -filter "direction == input" ${prefix}*]
  set ends [find_timing_paths -path_delay max -from $ports -to $gate_enables -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] } {
    set path_end [lindex $ends 0]
    puts $report [format "  from %-4s %8.1f  %s -> %s" $prefix [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  } else {
    puts $report [format "  from %-4s  no gate enable" $prefix]
  }
}
close $report
puts [exec cat $::env(READING_REPORT)]
