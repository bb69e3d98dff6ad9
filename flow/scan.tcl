# Scan: scan flops in place of the plain ones, then 16 chains stitched by
# placement, with a lockup latch where a chain passes from clk to rclk.

# As a stage of its own, the scan stage reads the placed database. Sourced
# into placement, ahead of global placement, it swaps the flops and wires
# the scan enables only, and the chains are stitched once cells have places.
set scan_stage [expr { [ord::get_db_block] == "NULL" }]
if { $scan_stage } {
  source flow/setup.tcl
  read_stage_db 4_place
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The reset synchronizers' flops stay plain and out of the chains
proc is_reset_synchronizer { inst } {
  return [regexp {^u_(core|register)_reset\.} [$inst getName]]
}

# Scan flops
# SDFHx* has the pins of DFFHQNx* (CLK, D, QN) and adds SE and SI, so each
# flop is rebuilt with the same name, place and connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> size_and_flavour] } {
    continue
  }
  if { [is_reset_synchronizer $inst] } {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH$size_and_flavour]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
global_connect

# Scan enable
# Every scan flop's SE, and every clock gate's SE, which synthesis tied low.
# Pins already on scan_en, or on the buffers that placement gave it, stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set unused_ties {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    set enable [$inst findITerm SE]
    if { [$enable getNet] == "NULL" } {
      $enable connect $scan_enable
    }
  } elseif { [string match ICG* $master_name] } {
    set enable [$inst findITerm SE]
    set tie_net [$enable getNet]
    if { $tie_net != "NULL" } {
      set driver [$tie_net getFirstOutput]
      if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
        incr gates
        continue
      }
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
      lappend unused_ties $tie_net
    }
  }
}

# Tie cells left without a load
foreach tie_net $unused_ties {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}
puts "scan: $swapped scan flops, $gates clock gates on scan_en"

if { !$scan_stage } {
  return
}

# Clock domains
# The clock port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_root { clock_pin } {
  set net [$clock_pin getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# The scan flops, by clock, with the centres of their cells
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root != "clk" && $root != "rclk" } {
    error "scan: [$inst getName] has its clock from '$root', neither clk nor rclk"
  }
  set box [$inst getBBox]
  dict set flops $inst [list $root \
    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# A first stage of a crossing: its D comes, through buffers and inverters
# only, from an input port or from a flop on the other clock. A chain never
# ends on one.
proc is_first_stage { inst } {
  global flops
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [dict exists $flops $source] } {
      return [expr { [lindex [dict get $flops $source] 0] != [lindex [dict get $flops $inst] 0] }]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Chain order
# A serpentine over the block in horizontal strips, south to north, west to
# east and back, first through the clk flops and then through the rclk
# flops, which stand together under the north pins. Cut into 16 runs of
# equal length, each chain covers a band, and the rclk flops end the last.
set strip_height 2.16
set ordered {}
foreach root {clk rclk} {
  set keyed {}
  dict for { inst place } $flops {
    lassign $place flop_root x y
    if { $flop_root != $root } {
      continue
    }
    set strip [expr { int($y / $strip_height) }]
    set along [expr { $strip % 2 ? -$x : $x }]
    lappend keyed [list $strip $along $inst]
  }
  foreach key [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $key 2]
  }
}

# Lengths within one flop of each other: the first chains take one more
set flop_count [llength $ordered]
set short_length [expr { $flop_count / $chain_count }]
set long_chains [expr { $flop_count % $chain_count }]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $short_length + ($chain < $long_chains) }]
  set members [lrange $ordered $start [expr { $start + $length - 1 }]]
  incr start $length

  # A chain that would end on a first stage ends on the nearest flop before
  # it that is none
  set last [expr { $length - 1 }]
  while { $last > 0 && [is_first_stage [lindex $members $last]] } {
    incr last -1
  }
  if { $last < $length - 1 } {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }
  lappend chains $members
}

# New cells stand at a point and are legalized with the rest
proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# A port's place, moved into the core
proc port_place { bterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) }]
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# The net on a flop's QN, made if the flop has none
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Stitching
# SDFH has only QN, so each flop shifts out the inverse of what it took in.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups {}
set chain 0
foreach members $chains {
  # scan_in[i] to the first flop through a buffer at the pin
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set shift_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $shift_net
  place_at $input_buffer {*}[port_place $input_port]

  set previous ""
  set position 0
  foreach inst $members {
    # A lockup latch wherever the chain changes clock. It is clocked with
    # the launching flop and opens on the low phase, so the next flop's
    # data changes half a period after its own edge.
    if { $previous != "" && [lindex [dict get $flops $previous] 0] != [lindex [dict get $flops $inst] 0] } {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$position]
      [$lockup findITerm D] connect $shift_net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set shift_net [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
      [$lockup findITerm Q] connect $shift_net
      lassign [dict get $flops $previous] root x0 y0
      lassign [dict get $flops $inst] root x1 y1
      place_at $lockup [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
      lappend lockups [list $chain $position [$lockup getName] [$previous getName] [$inst getName]]
    }
    [$inst findITerm SI] connect $shift_net
    set shift_net [output_net $inst]
    set previous $inst
    incr position
  }

  # The last flop drives scan_out[i] through a buffer at the pin, in place
  # of the tie cell that held the port low
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  $output_port disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set port_net [$block findNet "scan_out\[$chain\]"]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  }
  $output_port connect $port_net
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $shift_net
  [$output_buffer findITerm Y] connect $port_net
  place_at $output_buffer {*}[port_place $output_port]
  incr chain
}
global_connect

# Chain order for the shift check: chain, position from scan_in, instance
set order_file [open $flow_build/scan_chains.txt w]
set chain 0
foreach members $chains {
  set position 0
  foreach inst $members {
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
close $order_file

# Legalization, and buffers on scan_en and on the new long nets
set_signal_layers
estimate_parasitics -placement
repair_design_all_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set report [open $reports/scan.txt w]
puts $report [format "scan flops             %8d in %d chains" $flop_count $chain_count]
puts $report [format "clock gates on scan_en %8d" $gates]
puts $report "chain  length  first, last flop"
set chain 0
foreach members $chains {
  set wire 0.0
  set previous ""
  foreach inst $members {
    if { $previous != "" } {
      lassign [dict get $flops $previous] root x0 y0
      lassign [dict get $flops $inst] root x1 y1
      set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous $inst
  }
  puts $report [format "%5d  %6d  %s, %s (%.0f um between flops)" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName] $wire]
  incr chain
}
puts $report "lockup latches (chain, position, latch, from, to)"
foreach lockup $lockups {
  puts $report "  [join $lockup]"
}
close $report
puts [exec cat $reports/scan.txt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $flow_build/4_1_scan.odb
