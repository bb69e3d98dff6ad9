# Placement: timing-driven global placement, electrical repair, detailed
# placement, and setup repair at the slow corner in func mode.

source flow/setup.tcl
read_stage_db 3_pdn
set block [ord::get_db_block]

# Synthesis sized its buffers without wires. Take them out, and let
# repair_design buffer the placed nets instead.
remove_buffers

# Global placement
set_signal_layers
global_placement -timing_driven -routability_driven -density 0.60

# Clock gates with their enable tied high
# Such a gate passes every edge, so it serves no function, and OpenSTA
# passes no edge through it, which leaves its registers untimed and out of
# the tree. Its registers go onto its clock. Done first at placement, so
# that placement's repairs and readings time those registers (release 1.0
# removed these gates at the tree stage, and the 176 flops of the spill
# gather's window rows behind two of them had no timed path at placement).
set open_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  if { $driver != "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]] } {
    lappend open_gates $inst
  }
}
foreach inst $open_gates {
  set enable [[$inst findITerm ENA] getNet]
  set driver [$enable getFirstOutput]
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if { [llength [$enable getITerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $enable
  }
}

# Clock gates split by location
# Done here, once the registers have places and before the repairs, so
# that the enable nets to each gate's parts are buffered and timed with
# the rest at placement (release 1.0 split them at the tree stage, where
# the enables to far parts first showed).
# A gate drives its registers directly, with no tree below it, so that it
# is clocked only its own delay ahead of them, and its enable, launched
# from registers at the end of the tree, loses no more than that. Gates of
# more than 16 registers, or whose registers spread over more than 20 um
# on either side, are split in halves across the longer side of the spread
# until each part fits both, and each part gets a gate of its own beside
# it. The spread bounds the gate's wire: on run r12 a gate of 12 registers
# over 67 by 88 um gave 146 ps of clock slew at the typical corner, and
# even the largest gate left 100 ps, against 60.
set gate_size 16
set gate_span 20.0
proc split_by_location { iterms size span } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [$box xMin] [$box yMin] $iterm]
  }
  set xs [lsort -integer -index 0 $keyed]
  set ys [lsort -integer -index 1 $keyed]
  set width [expr { [lindex $xs end 0] - [lindex $xs 0 0] }]
  set height [expr { [lindex $ys end 1] - [lindex $ys 0 1] }]
  if { [llength $iterms] <= $size && max($width, $height) <= $span * $dbu } {
    return [list $iterms]
  }
  set ordered [expr { $width >= $height ? $xs : $ys }]
  set half [expr { [llength $ordered] / 2 }]
  set parts {}
  foreach part [list [lrange $ordered 0 [expr { $half - 1 }]] [lrange $ordered $half end]] {
    set members {}
    foreach entry $part {
      lappend members [lindex $entry 2]
    }
    lappend parts {*}[split_by_location $members $size $span]
  }
  return $parts
}

set gates_before 0
set gates_added 0
set clock_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates $inst
  }
}
foreach gate $clock_gates {
  incr gates_before
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set parts [split_by_location $sinks $gate_size $gate_span]
  if { [llength $parts] == 1 } {
    continue
  }

  # The first part keeps the gate; each gate moves to its part's centre
  set index 0
  foreach part $parts {
    if { $index == 0 } {
      set part_gate $gate
    } else {
      set name "[$gate getName]_part$index"
      set part_gate [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "${name}_clock"]
      [$part_gate findITerm GCLK] connect $part_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr gates_added
    }
    set x 0.0
    set y 0.0
    foreach iterm $part {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + [$box xMin] }]
      set y [expr { $y + [$box yMin] }]
    }
    $part_gate setLocation [expr { round($x / [llength $part]) }] [expr { round($y / [llength $part]) }]
    $part_gate setPlacementStatus PLACED
    incr index
  }
}

# Gate sizes by load, then buffers on the enables, which now reach
# several gates
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set loads [expr { [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 }]
  if { $loads <= 8 } {
    set gate_master ICGx2_ASAP7_75t_R
  } elseif { $loads <= 12 } {
    set gate_master ICGx3_ASAP7_75t_R
  } else {
    set gate_master ICGx4_ASAP7_75t_R
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
}
global_connect

puts "clock gates: [llength $open_gates] with the enable tied high removed; split by location: $gates_before gates, $gates_added added"

# Port buffers
# Every port that switches gets a buffer beside its pin, so that the parent
# sees one small load and a known drive, scan_mode too, which is constant
# in every mode but reaches the SRAM enables and the reset bypasses across
# the block. The clock ports are left to the trees, and the scan data ports
# get theirs when the chains are stitched.
buffer_all_ports

# Synthesis ties constants to one cell each. Give every load its own tie
# cell beside it, then repair slew, capacitance and fanout.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design_all_nets
detailed_placement
check_placement -verbose

# Setup repair at the slow corner
# Placement's wire estimate is optimistic: at global routing the same
# placement read 35 to 70 ps worse on the long, high-fanout nets of the
# spill engine. The margin makes up for most of that.
estimate_parasitics -placement
model_clock_gate_lead
repair_timing -setup -setup_margin 40 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
# Timing in every mode comes from report_timing.tcl, in sessions of its own.

# Cell area and the threshold flavours of the cells
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
array set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match BUF* $name] } {
    incr buffers
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  incr flavour_count($flavour)
}

# Utilization over the L, whose area is three quarters of the square
set side [expr { double([[$block getDieArea] dx]) / $dbu }]
set outline_area [expr { 0.75 * $side * $side }]
set area_report [open $reports/place_area.txt w]
puts $area_report [format "outline area (L)       %8.1f um2" $outline_area]
puts $area_report [format "cells and taps         %8.1f um2" $cell_area]
puts $area_report [format "macros                 %8.1f um2" $macro_area]
puts $area_report [format "utilization            %8.1f %%" [expr { 100 * ($cell_area + $macro_area) / $outline_area }]]
puts $area_report [format "cells (no taps)        %8d, of which %d buffers" $cells $buffers]
foreach flavour {L R SL} {
  puts $area_report [format "  %-3s VT               %8d  %5.1f %%" $flavour $flavour_count($flavour) \
    [expr { 100.0 * $flavour_count($flavour) / $cells }]]
}
close $area_report
puts [exec cat $reports/place_area.txt]

# Layout picture, without the supply nets, which would hide the cells
save_image -resolution 0.15 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/place.png

write_db $flow_build/4_place.odb
