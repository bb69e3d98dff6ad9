# Floorplan and pin rules of the L outline, read from a database; from
# the scan stage on also the scan chains, and the routing layers and, once
# routed, the signal wires' layers and the notch.
# Usage: openroad -exit -no_init checks/floorplan.tcl
#   env ODB; optionally UTIL_MIN, UTIL_MAX,
#   STAGE (the flow stage that wrote the database, default its file name),
#   SCAN_CHAINS (the scan stage's chain list, default scan_chains.txt beside the database),
#   FLOW_SCRIPTS (the folder of the flow scripts that set the routing layers, default flow/)

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file $::env(ODB)
if {![file exists $odb_file]} {
  puts "CHECK floorplan FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "  fail: $text"
}

# Outline
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set side_x [expr {$x1 - $x0}]
set side_y [expr {$y1 - $y0}]
if {$side_x != $side_y} {
  fail "bounding box is not square: [expr {$side_x / double($dbu)}] x [expr {$side_y / double($dbu)}] um"
}
set half_x [expr {$x0 + $side_x / 2}]
set half_y [expr {$y0 + $side_y / 2}]
set side_um [expr {$side_x / double($dbu)}]
set l_area_um2 [expr {0.75 * $side_um * $side_um}]
puts "  outline: side [format %.3f $side_um] um, L area [format %.1f $l_area_um2] um2"

# The notch is the open northeast quarter; touching its edge is allowed, entering it is not.
proc in_notch {xl yl xh yh} {
  global half_x half_y x1 y1
  return [expr {$xh > $half_x && $yh > $half_y && $xl < $x1 && $yl < $y1}]
}

# Instances
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set orient [$inst getOrient]
    if {$orient ne "R0" && $orient ne "MY"} {
      fail "macro [$inst getName] has orientation $orient (N or FN only)"
    }
  } else {
    # A flop that scan replacement has not reached yet counts at its scan twin's size
    set name [$master getName]
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor]
      if {$twin eq "NULL"} {
        fail "no scan twin for $name"
      } else {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / double($dbu)}]
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    continue
  }
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "instance [$inst getName] lies in the notch"
  }
}
if {$macro_count != 24} {
  fail "found $macro_count macros, expected 24"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area_um2}]
puts "  area: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, utilization over the L [format %.2f $utilization]%"
# The planned utilization of the floorplan, within a point either way: the
# RTL freeze fixed the outline at 52% (52.14% on release 1.0's RTL); the
# 1,100 MHz grade's RTL keeps that outline and fills 55.11% of it
# (doc/spec.rst, Outline), the planned figure corrected to the netlist
set util_min [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 54.1}]
set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 56.1}]
if {$utilization < $util_min || $utilization > $util_max} {
  fail "utilization [format %.2f $utilization]% outside $util_min..$util_max%"
}

# Rows and blockages must leave the notch empty
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "row [$row getName] reaches into the notch"
  }
}

# Supply and signal wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[in_notch [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        fail "supply wire of [$net getName] on [[$sbox getTechLayer] getName] enters the notch"
        break
      }
    }
  }
}

# Pins: edge by prefix
set edge_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      lappend boxes $pbox
    }
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  set pbox [lindex $boxes 0]
  set layer [[$pbox getTechLayer] getName]
  if {$layer in {M8 M9}} {
    fail "pin $name on $layer, a supply layer"
  }
  set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  set tolerance [expr {$dbu / 2}]
  if {abs($px - $x0) <= $tolerance} {
    set edge west
  } elseif {abs($py - $y0) <= $tolerance} {
    set edge south
  } elseif {abs($py - $y1) <= $tolerance && $px <= $half_x} {
    set edge north_west_leg
  } elseif {abs($px - $x1) <= $tolerance && $py <= $half_y} {
    set edge east_south_leg
  } else {
    set edge notch_or_inside
  }
  set wanted ""
  if {[string match be_* $name]} {
    set wanted west
  } elseif {[string match l2_* $name]} {
    set wanted south
  } elseif {[string match cmd_* $name] || [string match axi_* $name]} {
    set wanted north_west_leg
  } elseif {[string match scan_* $name]} {
    set wanted east_south_leg
  } elseif {$name in {clk rclk rst_n rrst_n}} {
    set wanted west
    if {abs($py - ($y0 + $y1) / 2) > 20 * $dbu} {
      fail "pin $name is [expr {abs($py - ($y0 + $y1) / 2) / double($dbu)}] um from the middle of the west edge"
    }
  } else {
    fail "pin $name has no rule"
    continue
  }
  if {$edge ne $wanted} {
    fail "pin $name on $edge, wanted $wanted"
  }
  dict incr edge_of $edge
}
puts "  pins by edge: $edge_of"

# Flow stage
# The scan chains exist from the scan stage on and the signal wires from
# detailed routing on. The stage is the database's file name, as the flow
# writes it, or STAGE for a copy under another name.
set stages {2_floorplan 3_pdn 4_place 4_1_scan 4_2_cts_tree 4_2_cts 5_1_global_route
  5_route_unfilled 5_route 5_2_eco 6_final}
set stage [file rootname [file tail $odb_file]]
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set stage_index [lsearch -exact $stages $stage]
if {$stage_index < 0} {
  fail "no flow stage named '$stage', so it is not known which rules apply; set STAGE to one of: [join $stages {, }]"
}
proc stage_reached {name} {
  global stages stage_index
  return [expr {$stage_index >= [lsearch -exact $stages $name]}]
}
puts "  stage: $stage"

# Scan chains
# The scan stage (flow/scan.tcl) swaps the flops for scan flops, which have
# SI and SE pins, and stitches 16 chains: scan_in[i], a buffer, the flops
# from SI to QN, a lockup latch where the clock changes, a buffer and
# scan_out[i]. Later repair can add buffers and inverters on the way.
set chain_count 16

# Scan flops: cells with both a scan input and a scan enable
set scan_flops {}
set stitched_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  dict set scan_flops $inst 0
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched_flops
  }
}

# Scan ports by name, by index
proc scan_ports {pattern} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return $ports
}

proc is_buffer_or_inverter {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# What a net reaches on the scan path: SI pins of scan flops and scan_out
# ports, through buffers, inverters and lockup latches (DLL cells, from D to
# Q). Other loads are the flops' functional logic. The result is a list of
# {flop instance} and {port name}, and the latches passed.
proc scan_successors {start} {
  set reached {}
  set latches {}
  set queue [list $start]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[regexp {^DLL} $master_name] && $pin eq "D"} {
        lappend latches $inst
        lappend queue [[$inst findITerm Q] getNet]
      } elseif {[is_buffer_or_inverter $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $reached $latches]
}

# One chain from its scan_in port forwards: the flops in order, the latches,
# the scan_out port it ends at, or why it ends elsewhere
proc trace_chain {port} {
  global scan_flops
  set flops {}
  set latches {}
  set net [$port getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $latches "" "an unconnected pin after [llength $flops] flops"]
    }
    lassign [scan_successors $net] reached passed
    set latches [concat $latches $passed]
    if {[llength $reached] == 0} {
      return [list $flops $latches "" "ends after [llength $flops] flops at net [$net getName],\
        which reaches neither a scan input nor a scan_out port"]
    }
    if {[llength $reached] > 1} {
      set names {}
      foreach item $reached {
        lassign $item kind object
        lappend names [expr {$kind eq "flop" ? "[$object getName]/SI" : $object}]
      }
      return [list $flops $latches "" "forks after [llength $flops] flops at net [$net getName] into [join $names {, }]"]
    }
    lassign [lindex $reached 0] kind object
    if {$kind eq "port"} {
      return [list $flops $latches $object ""]
    }
    if {[lsearch -exact $flops $object] >= 0} {
      return [list $flops $latches "" "loops back to [$object getName] after [llength $flops] flops"]
    }
    lappend flops $object
    dict incr scan_flops $object
    set net ""
    foreach output [$object getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
}

# The scan stage's chain list: "chain position flop" a line
proc read_chain_lengths {file_name} {
  set lengths {}
  set handle [open $file_name]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name]} {
      dict incr lengths $chain
    } elseif {$line ne ""} {
      close $handle
      error "unparsed line $number of $file_name: $line"
    }
  }
  close $handle
  return $lengths
}

# Scan enables: every SE pin, of the scan flops and of the clock gates,
# reaches the scan_en port through buffers and an even number of inverters
proc enable_source {net} {
  global enable_memo
  if {[dict exists $enable_memo $net]} {
    return [dict get $enable_memo $net]
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  if {$result eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list "no driver on net [$net getName]" 0]
    } else {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[is_buffer_or_inverter $master_name] && [llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        lassign [enable_source [[lindex $inputs 0] getNet]] source inversions
        set result [list $source [expr {$inversions + [string match *INV* $master_name]}]]
      } else {
        set result [list "[$inst getName] ($master_name)" 0]
      }
    }
  }
  dict set enable_memo $net $result
  return $result
}

if {$stage_index < 0} {
  puts "  scan: not checked, since the stage is unknown"
} elseif {![stage_reached 4_1_scan]} {
  puts "  scan: skipped, $stage comes before the scan stage (4_1_scan), which stitches the chains;\
    [dict size $scan_flops] scan flops"
  if {$stitched_flops > 0} {
    fail "$stitched_flops scan flops have their SI connected in a database of stage $stage, before the scan stage"
  }
} else {
  set scan_inputs [scan_ports scan_in]
  set scan_outputs [scan_ports scan_out]
  if {[dict size $scan_inputs] != $chain_count || [dict size $scan_outputs] != $chain_count} {
    fail "[dict size $scan_inputs] scan_in and [dict size $scan_outputs] scan_out ports, $chain_count of each expected"
  }

  # Trace every chain
  set traced {}
  set complete 0
  set ends_at {}
  set latch_count 0
  foreach index [lsort -integer [dict keys $scan_inputs]] {
    lassign [trace_chain [dict get $scan_inputs $index]] flops latches end problem
    dict set traced $index [llength $flops]
    incr latch_count [llength $latches]
    if {$problem ne ""} {
      fail "chain $index from scan_in\[$index\] $problem"
      continue
    }
    incr complete
    dict lappend ends_at $end $index
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index from scan_in\[$index\] ends at $end"
    }
  }
  dict for {end chains} $ends_at {
    if {[llength $chains] > 1} {
      fail "$end ends chains [join $chains {, }]"
    }
  }
  if {$complete != $chain_count} {
    fail "$complete chains traced from scan_in to scan_out, expected $chain_count"
  }

  # Every scan flop on exactly one chain
  set off_chain {}
  set on_several {}
  dict for {inst count} $scan_flops {
    if {$count == 0} {
      lappend off_chain [$inst getName]
    } elseif {$count > 1} {
      lappend on_several [$inst getName]
    }
  }
  if {[llength $off_chain] > 0} {
    fail "[llength $off_chain] of [dict size $scan_flops] scan flops on no chain, such as [lrange $off_chain 0 2]"
  }
  if {[llength $on_several] > 0} {
    fail "[llength $on_several] scan flops on more than one chain, such as [lrange $on_several 0 2]"
  }
  set lengths [dict values $traced]
  if {[llength $lengths] == 0} {
    set lengths 0
  }
  puts "  scan: $complete of [dict size $scan_inputs] chains from scan_in to scan_out,\
    [tcl::mathop::+ {*}$lengths] of [dict size $scan_flops] scan flops on them,\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops a chain, lockup latches: $latch_count"

  # Lengths against the scan stage's list
  set chain_file [file join [file dirname $odb_file] scan_chains.txt]
  if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_file $::env(SCAN_CHAINS)
  }
  if {![file exists $chain_file]} {
    fail "no chain list $chain_file from the scan stage, so the chain lengths cannot be compared"
  } elseif {[catch {read_chain_lengths $chain_file} listed]} {
    fail $listed
  } else {
    if {[dict size $listed] != $chain_count} {
      fail "$chain_file lists [dict size $listed] chains, expected $chain_count"
    }
    dict for {index length} $traced {
      if {![dict exists $listed $index]} {
        fail "chain $index is not in $chain_file"
      } elseif {[dict get $listed $index] != $length} {
        fail "chain $index: $length flops traced, $chain_file has [dict get $listed $index]"
      }
    }
    puts "  scan: chain lengths compared with $chain_file"
  }

  # Scan enables
  set enable_memo {}
  set enables 0
  set wrong_enables {}
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
      continue
    }
    incr enables
    set net [$enable getNet]
    if {$net eq "NULL"} {
      lappend wrong_enables "[$inst getName] (unconnected)"
      continue
    }
    lassign [enable_source $net] source inversions
    if {$source ne "scan_en" || $inversions % 2 != 0} {
      lappend wrong_enables "[$inst getName] (from $source, $inversions inversions)"
    }
  }
  if {[llength $wrong_enables] > 0} {
    fail "[llength $wrong_enables] of $enables SE pins not on scan_en, such as [lrange $wrong_enables 0 2]"
  }
  puts "  scan: $enables SE pins of scan flops and clock gates, [expr {$enables - [llength $wrong_enables]}] on scan_en"
}

# Routing layers
# The flow routes signals on M2 to M7 and clocks from M4 (set_routing_layers
# in flow/setup.tcl and flow/corners.tcl); M8 and M9 carry power only.
set signal_layers {M2 M7}
set tech [ord::get_db_tech]
set flow_scripts [file join $root flow]
if {[info exists ::env(FLOW_SCRIPTS)]} {
  set flow_scripts $::env(FLOW_SCRIPTS)
}
set settings {}
set clock_settings {}
foreach script [lsort [glob -nocomplain -directory $flow_scripts *.tcl]] {
  set handle [open $script]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {![regexp {^\s*set_routing_layers\s} $line]} {
      continue
    }
    set place "[file tail $script] line $number"
    lappend settings $place
    if {![regexp {\s-signal\s+(\S+)-(\S+)} $line -> low high]} {
      fail "$place sets no signal layers: [string trim $line]"
    } elseif {[list $low $high] ne $signal_layers} {
      fail "$place routes signals on $low to $high, expected [join $signal_layers { to }]"
    }
    if {[regexp {\s-clock\s+(\S+)-(\S+)} $line -> low high]} {
      dict set clock_settings [list $low $high] $place
    }
  }
  close $handle
}
if {[file exists [file join $flow_scripts config.mk]]} {
  set handle [open [file join $flow_scripts config.mk]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> end layer]} {
      lappend settings "config.mk ${end}_ROUTING_LAYER"
      set wanted [lindex $signal_layers [expr {$end eq "MIN" ? 0 : 1}]]
      if {$layer ne $wanted} {
        fail "config.mk sets ${end}_ROUTING_LAYER $layer, expected $wanted"
      }
    }
  }
  close $handle
}
if {[llength $settings] == 0} {
  fail "no set_routing_layers in $flow_scripts/*.tcl, so the flow's signal layers are unknown"
}
if {[dict size $clock_settings] > 1} {
  fail "the flow scripts set different clock layers: $clock_settings"
}
puts "  routing layers: signals on [join $signal_layers { to }] in the flow scripts ([join $settings {, }])"

# The database holds the range once placement has set it
proc layer_name {level} {
  global tech
  set layer [$tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$low >= 1 && $high >= $low} {
  set database_layers [list [layer_name $low] [layer_name $high]]
  if {$database_layers ne $signal_layers} {
    fail "the database routes signals on [join $database_layers { to }], expected [join $signal_layers { to }]"
  }
  set clock_layers [list [layer_name [$block getMinLayerForClock]] [layer_name [$block getMaxLayerForClock]]]
  if {[dict size $clock_settings] == 1 && $clock_layers ne [lindex [dict keys $clock_settings] 0]} {
    fail "the database routes clocks on [join $clock_layers { to }], the flow scripts on\
      [join [lindex [dict keys $clock_settings] 0] { to }]"
  }
  puts "  routing layers: the database has signals on [join $database_layers { to }], clocks on [join $clock_layers { to }]"
} elseif {$stage_index >= 0 && [stage_reached 4_place]} {
  fail "the database holds no routing layer range (levels $low to $high), which placement sets"
} else {
  puts "  routing layers: the database holds none yet (levels $low to $high), since placement sets them"
}

# Wires
# Signal wires stay on M2 to M7: on M1 only at the pins they connect, and
# nothing above M7. No wire of any net enters the notch.
set min_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set max_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set wire_problems {}
proc wire_problem {kind text} {
  global wire_problems
  dict lappend wire_problems $kind $text
}
proc um {x y} {
  global dbu
  return "([format %.3f [expr {$x / double($dbu)}]], [format %.3f [expr {$y / double($dbu)}]]) um"
}

# A shape below the signal layers is pin access when it touches a pin of
# its own net. The pins' boxes are looked up once for each net.
set pin_boxes_of {}
proc on_own_pin {net xl yl xh yh} {
  global pin_boxes_of
  if {![dict exists $pin_boxes_of $net]} {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pin_boxes_of [dict create $net $boxes]
  }
  foreach box [dict get $pin_boxes_of $net] {
    lassign $box pin_xl pin_yl pin_xh pin_yh
    if {$xl <= $pin_xh && $xh >= $pin_xl && $yl <= $pin_yh && $yh >= $pin_yl} {
      return 1
    }
  }
  return 0
}

# Routing level of a layer, looked up once
set level_of {}
proc level {layer} {
  global level_of
  if {![dict exists $level_of $layer]} {
    dict set level_of $layer [$layer getRoutingLevel]
  }
  return [dict get $level_of $layer]
}

# One shape of a net's wire: the layers it spans and its box
proc check_wire_shape {net signal what low_layer high_layer xl yl xh yh} {
  global min_level max_level
  if {$signal && [level $high_layer] > $max_level} {
    wire_problem above "signal net [$net getName] has a $what on [$high_layer getName] at\
      [um [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]], above [layer_name $max_level]"
  }
  if {$signal && [level $low_layer] < $min_level && ![on_own_pin $net $xl $yl $xh $yh]} {
    wire_problem below "signal net [$net getName] has a $what on [$low_layer getName] at\
      [um [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]], off its pins"
  }
  if {[in_notch $xl $yl $xh $yh]} {
    wire_problem notch "wire of net [$net getName] enters the notch: $what on [$high_layer getName] at\
      [um [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]"
  }
}

set wired_nets 0
set wire_shapes 0
set patches 0
set start [clock milliseconds]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]

  # Segments and vias
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      incr wire_shapes
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getType] == $odb::dbShape_TECH_VIA ? [$shape getTechVia] : [$shape getVia]}]
        check_wire_shape $net $signal "via [$via getName]" [$via getBottomLayer] [$via getTopLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      } else {
        set layer [$shape getTechLayer]
        check_wire_shape $net $signal segment $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches, which the path iterator leaves out. The decoder gives their
  # layer and the point they are drawn from; their four offsets from it are
  # the data of the wire's RECT entry (opcode 14) and the three after it.
  $decoder begin $wire
  set patch_entries {}
  set patch_number 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} {
      continue
    }
    if {$patch_number == 0} {
      set entries [$wire length]
      for {set entry 0} {$entry < $entries} {incr entry} {
        if {([$wire getOpcode $entry] & 0x1F) == 14} {
          lappend patch_entries $entry
        }
      }
    }
    set entry [lindex $patch_entries $patch_number]
    incr patch_number
    incr patches
    if {$entry eq ""} {
      fail "net [$net getName]: patch $patch_number has no RECT entry in the wire"
      continue
    }
    lassign [$decoder getPoint] x y
    set layer [$decoder getLayer]
    check_wire_shape $net $signal patch $layer $layer \
      [expr {$x + [$wire getData $entry]}] [expr {$y + [$wire getData [expr {$entry + 1}]]}] \
      [expr {$x + [$wire getData [expr {$entry + 2}]]}] [expr {$y + [$wire getData [expr {$entry + 3}]]}]
  }
  if {$patch_number != [llength $patch_entries]} {
    fail "net [$net getName]: the decoder gave $patch_number patches, the wire has [llength $patch_entries] RECT entries"
  }
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$wired_nets == 0} {
  if {$stage_index < 0} {
    puts "  wires: none in the database"
  } elseif {[stage_reached 5_route_unfilled]} {
    fail "no net has a wire in a database of stage $stage, after detailed routing"
  } else {
    puts "  wires: skipped, no net has a wire ($stage comes before detailed routing)"
  }
} else {
  puts "  wires: $wired_nets nets, $wire_shapes segments and vias, $patches patches, in $seconds s"
}
foreach {kind label} [list above "signal wire shapes above [lindex $signal_layers 1]" \
    below "signal wire shapes below [lindex $signal_layers 0] off their pins" notch "wire shapes in the notch"] {
  if {![dict exists $wire_problems $kind]} {
    continue
  }
  set found [dict get $wire_problems $kind]
  foreach text [lrange $found 0 4] {
    fail $text
  }
  if {[llength $found] > 5} {
    fail "[llength $found] $label in all"
  }
}

# Block pins may touch the notch's edge, not enter it
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pbox [$bpin getBoxes] {
      if {[in_notch [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]} {
        fail "pin [$bterm getName] on [[$pbox getTechLayer] getName] enters the notch"
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "CHECK floorplan FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK floorplan PASS"
exit 0
