# Floorplan: the L outline, rows and taps, pins by port name, and the 24
# SRAMs placed from the data flow.

source flow/setup.tcl
read_stage_db 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc round_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}
proc round_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

# Outline size
# The cells and macros fill 52% of the L. Flops count at the area of their
# scan twin (SDFHx1), which the scan stage swaps in before timing repair.
set cell_area 0.0
set macro_area 0.0
set scan_flop_area [expr { 1.35 * $row_height }]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match DFFHQN* [$master getName]] } {
    set cell_area [expr { $cell_area + $scan_flop_area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The L's area is three quarters of S^2. S is rounded to the nearest
# multiple of 2.16 um, so that S/2 is a whole number of rows and sites.
set utilization 0.52
set side_step 2.16
set exact_side [expr { sqrt(($cell_area + $macro_area) / (0.75 * $utilization)) }]
set side [expr { round($exact_side / $side_step) * $side_step }]
# At RTL freeze the outline is fixed by OUTLINE_SIDE, in um
if { [info exists ::env(OUTLINE_SIDE)] } {
  set side $::env(OUTLINE_SIDE)
}
set half [expr { $side / 2 }]
set outline_area [expr { 0.75 * $side * $side }]

# The L: a square of side S without its northeast quarter
set margin 1.08
set die [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set low $margin
set high [expr { $side - $margin }]
set inner [expr { $half - $margin }]
set core [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Nothing of the block may reach into the notch on any layer
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { round($half * $dbu) }] [expr { round($half * $dbu) }] \
    [expr { round($side * $dbu) }] [expr { round($side * $dbu) }]
}

# Macros
# The kit SRAMs' pins lie on M4 at 0.060 um plus a multiple of 0.048 um from
# the macro's origin, and the M4 tracks at 0.012 um plus a multiple of
# 0.048 um from the die's: a macro's y must be a multiple of 0.048 um for
# its pins to sit on tracks. A y that is also a multiple of the row height
# is a multiple of 2.16 um. Run r09 stacked pointer banks 11.34 um apart,
# which put 9 of the 16 off the tracks; the router then never cleared the
# last 200 or so violations.
set track_step 0.048
set row_track_step 2.16
proc place_macro_at { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# Kit SRAM instances by master, in bank order (g_ptr[0] .. g_ptr[15])
proc banks { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set color_banks [banks fakeram7_256x32]
set pointer_banks [banks fakeram7_64x21]

# Size of a macro; its footprint is rounded up to whole sites and rows
proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}
lassign [macro_size [lindex $color_banks 0]] color_width color_height
lassign [macro_size [lindex $pointer_banks 0]] pointer_width pointer_height
set color_step [round_up $color_width $site_width]
set pointer_step [round_up $pointer_width $site_width]
set pointer_rise [round_up [round_up $pointer_height $row_height] $track_step]

# The fakeram pins all lie on the west edge (N). A pair of color banks
# faces a shared collar channel: the west bank is mirrored (FN, pins east),
# the east one is not. Pairs stand back to back in one row under the
# notch's south edge, from the east edge westward, banks 0 to 7 from west
# to east, so that bank w lies over the L2 pins of word w. The channel is
# sized for two collars (about 90 um2 of cells each) and a few hold buffers
# on each of their 42 macro inputs, at about half the density of its rows.
set color_channel 10.8
set pair_step [expr { 2 * $color_step + $color_channel }]
set color_y [round_down [expr { $inner - $color_height }] $row_track_step]
set pair_count [expr { [llength $color_banks] / 2 }]
set last_east_x [round_down [expr { $high - $color_width }] $site_width]
for { set pair 0 } { $pair < $pair_count } { incr pair } {
  set east_x [expr { $last_east_x - ($pair_count - 1 - $pair) * $pair_step }]
  set west_x [expr { $east_x - $color_channel - $color_step }]
  place_macro_at [lindex $color_banks [expr { 2 * $pair }]] $west_x $color_y MY
  place_macro_at [lindex $color_banks [expr { 2 * $pair + 1 }]] $east_x $color_y R0

  # Global placement filled the channels with unrelated logic, whose nets
  # then crossed the banks: one refill net of 28 um took 96 um at global
  # routing. A soft blockage keeps global placement out; the collars sit at
  # the channel's mouth, and hold buffers and the clock tree may still use it.
  set channel [odb::dbBlockage_create $block \
    [expr { round(($west_x + $color_width) * $dbu) }] [expr { round($color_y * $dbu) }] \
    [expr { round($east_x * $dbu) }] [expr { round(($color_y + $color_height) * $dbu) }]]
  $channel setSoft
}
set color_row_west [expr { $last_east_x + $color_step - $pair_count * $pair_step }]

# Pointer banks in three columns against the notch's west edge. Column A
# (6 banks, pins west) stands at the notch; column B (5, mirrored, pins
# east) faces it across a shared collar channel; column C (5, pins west)
# backs onto B and faces the open west leg. The columns hang from the north
# edge when that leaves a row band of at least 14 um above the color row,
# so that its rows get taps; otherwise they stand on the color row. The
# channel holds eleven collars (about 60 um2 each) and spills into the row
# band below the columns.
set pointer_channel 16.2
set column_sizes {6 5 5}
set column_a_x [round_down [expr { $inner - $pointer_width }] $site_width]
set column_b_x [expr { $column_a_x - $pointer_channel - $pointer_step }]
set column_c_x [expr { $column_b_x - $pointer_step }]
set column_x [list $column_a_x $column_b_x $column_c_x]
set column_orient {R0 MY R0}
set stack_height [expr { [lindex $column_sizes 0] * $pointer_rise }]
set hang_from_top [expr { $high - $stack_height - $inner >= 14.0 }]
set top_y [round_down [expr { $high - $pointer_height }] $track_step]
set bottom_y [round_up [expr { $color_y + $color_height }] $track_step]
set bank 0
foreach size $column_sizes x $column_x orient $column_orient {
  for { set row 0 } { $row < $size } { incr row } {
    if { $hang_from_top } {
      set y [expr { $top_y - $row * $pointer_rise }]
    } else {
      set y [expr { $bottom_y + $row * $pointer_rise }]
    }
    place_macro_at [lindex $pointer_banks $bank] $x $y $orient
    incr bank
  }
}

# Every macro signal pin's center on a track of its layer. A pin on a horizontal
# layer must lie on one of its y tracks, on a vertical layer on an x track.
# The placed pin's box is read from the instance terminal, which holds one
# shape for each of the kit SRAMs' pins; a pin of several shapes stops the
# check, since its box would not be one shape's.
proc off_track_pins { } {
  set block [ord::get_db_block]
  set off {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
        continue
      }
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
            lappend shapes $layer
          }
        }
      }
      if { [llength $shapes] == 0 } {
        continue
      }
      if { [llength $shapes] > 1 } {
        error "[$inst getName]/[[$iterm getMTerm] getName] has [llength $shapes] shapes"
      }
      set layer [lindex $shapes 0]
      set rect [$iterm getBBox]
      set grid [$block findTrackGrid $layer]
      if { [$layer getDirection] == "HORIZONTAL" } {
        set center [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
        set tracks [$grid getGridY]
      } else {
        set center [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
        set tracks [$grid getGridX]
      }
      if { [lsearch -sorted -integer $tracks $center] < 0 } {
        lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $off
}
set off_track [off_track_pins]
if { [llength $off_track] > 0 } {
  error "[llength $off_track] macro pins off their layer's tracks, first [lindex $off_track 0]"
}

# Taps and endcaps. Every row segment ends in a tap, so the short rows
# in the collar channels have taps too.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Distance from each row's sites to the nearest tap in the same row, to
# catch short rows beside the macros that got none
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend taps_at([$box yMin]) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set farthest_from_tap 0
set rows_without_tap 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_row {}
  if { [info exists taps_at([$box yMin])] } {
    foreach x [lsort -integer $taps_at([$box yMin])] {
      if { $x >= [$box xMin] && $x <= [$box xMax] } {
        lappend in_row $x
      }
    }
  }
  if { [llength $in_row] == 0 } {
    incr rows_without_tap
    continue
  }
  set far [expr { max([lindex $in_row 0] - [$box xMin], [$box xMax] - [lindex $in_row end]) }]
  foreach left [lrange $in_row 0 end-1] right [lrange $in_row 1 end] {
    set far [expr { max($far, ($right - $left) / 2) }]
  }
  set farthest_from_tap [expr { max($farthest_from_tap, $far) }]
}

# Pins
# Names of the ports that match pattern, buses in bit order
proc port_names { pattern } {
  set keyed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set names {}
  foreach key [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $key 2]
  }
  return $names
}

# Spread pins evenly along one edge between two coordinates, alternating
# between two layers. West and east edges take horizontal layers, south
# and north edges vertical ones.
proc place_edge_pins { names edge from to } {
  global side half
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / $count }]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      west { set location [list 0 $along]; set layers {M4 M6} }
      east { set location [list $side $along]; set layers {M4 M6} }
      south { set location [list $along 0]; set layers {M5 M7} }
      north { set location [list $along $side]; set layers {M5 M7} }
    }
    set layer [lindex $layers [expr { $index % 2 }]]
    set width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0 }]
    if { $edge == "west" || $edge == "east" } {
      set size [list 0.4 $width]
    } else {
      set size [list $width 0.4]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West edge: the back-end port, lane by lane (request bits, then response
# bits), with the port's controls and the clocks and resets between lanes
# 1 and 2, at the height of the L's centroid (5/12 of S).
set end_gap 2.0
set clock_y [expr { 5.0 * $side / 12 }]
set request [port_names be_req_data*]
set response [port_names be_rsp_data*]
set lane_pins {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend lane_pins [concat \
    [lrange $request [expr { 74 * $lane }] [expr { 74 * $lane + 73 }]] \
    [lrange $response [expr { 53 * $lane }] [expr { 53 * $lane + 52 }]]]
}
set be_control [concat [lrange $request 296 299] \
  [port_names {be_req_valid be_req_ready be_rsp_valid be_rsp_ready}]]
set clocks [port_names {clk rclk rst_n rrst_n}]
set south_part [concat [lindex $lane_pins 0] [lindex $lane_pins 1] $be_control]
set north_part [concat [lindex $lane_pins 2] [lindex $lane_pins 3]]
place_edge_pins $south_part west $end_gap [expr { $clock_y - 1.0 }]
place_edge_pins $clocks west [expr { $clock_y - 1.0 }] [expr { $clock_y + 1.0 }]
place_edge_pins $north_part west [expr { $clock_y + 1.0 }] [expr { $side - $end_gap }]

# South edge: the L2 port, word by word from west to east, each bit of the
# spill word beside the same bit of the fill word; the valids and readies
# in the middle.
set spill [port_names l2_spill_data*]
set fill [port_names l2_fill_data*]
set west_words {}
set east_words {}
for { set bit 0 } { $bit < 256 } { incr bit } {
  set pair [list [lindex $spill $bit] [lindex $fill $bit]]
  if { $bit < 128 } {
    lappend west_words {*}$pair
  } else {
    lappend east_words {*}$pair
  }
}
set l2_control [port_names {l2_spill_valid l2_spill_ready l2_fill_valid l2_fill_ready}]
place_edge_pins [concat $west_words $l2_control $east_words] south $end_gap [expr { $side - $end_gap }]

# North edge of the west leg: AXI4-Lite to the west, commands to the east
set north_pins [concat [port_names axi_*] [port_names cmd_*]]
place_edge_pins $north_pins north $end_gap [expr { $half - $end_gap }]

# East edge of the south leg, below the color row: scan
place_edge_pins [port_names scan_*] east $end_gap [expr { $color_y - $end_gap }]

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "outline side S         %8.2f um" $side]
puts $report [format "outline area (L)       %8.1f um2" $outline_area]
puts $report [format "cells, flops as scan   %8.1f um2" $cell_area]
puts $report [format "macros                 %8.1f um2" $macro_area]
puts $report [format "utilization            %8.1f %%" [expr { 100 * ($cell_area + $macro_area) / $outline_area }]]
puts $report [format "color row west end     %8.2f um (inside corner at %.2f)" $color_row_west $inner]
puts $report [format "rows without a tap     %8d" $rows_without_tap]
puts $report [format "farthest site from tap %8.2f um, in its row" [expr { $farthest_from_tap / double($dbu) }]]
puts $report [format "macro pins off track   %8d" [llength $off_track]]
puts $report [format "pointer columns        %s" [expr { $hang_from_top ? "hang from the north edge" : "stand on the color row" }]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db $flow_build/2_floorplan.odb
