# The block's abstract against its database: the outline's size, the L
# (obstructions cover the L on every metal layer and leave the notch open,
# an OVERLAP shape gives the L), every port a pin with the database's
# shapes, each pin on its edge by prefix, and the supply pins on M9.
# Usage: openroad -exit -no_init checks/lef_abstract.tcl  (env ODB and LEF)

foreach name {ODB LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CHECK lef_abstract FAIL: no file in $name"
    exit 1
  }
}
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "  fail: $text"
}

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set side [$die dx]
if {[$die dy] != $side} {
  fail "the database's outline is [$die dx] by [$die dy], not square"
}
set half [expr {$side / 2}]

# A shape in abstract coordinates, whose origin is the outline's corner,
# enters the notch
proc in_notch {xl yl xh yh} {
  global half side
  return [expr {$xh > $half && $yh > $half && $xl < $side && $yl < $side}]
}

# The reader of the parent's flow, which knows the kit's layers
read_lef $::env(LEF)
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "CHECK lef_abstract FAIL: no macro $design in $::env(LEF)"
  exit 1
}

# Size
if {[$master getWidth] != $side || [$master getHeight] != $side} {
  fail "size [$master getWidth] by [$master getHeight], outline side $side (database units)"
}
puts "  outline: side [expr {$side / double($dbu)}] um, notch from [expr {$half / double($dbu)}] um"

# Obstructions
set layer_boxes [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[in_notch {*}$shape]} {
    fail "obstruction on $layer over the notch: $shape"
  }
  dict lappend layer_boxes $layer $shape
}

# Each cell of the grid that the boxes' edges make, within the L, lies in
# a box
proc uncovered {boxes} {
  global half side
  set xs [list 0 $half $side]
  set ys [list 0 $half $side]
  foreach box $boxes {
    lassign $box xl yl xh yh
    lappend xs [expr {min(max($xl, 0), $side)}] [expr {min(max($xh, 0), $side)}]
    lappend ys [expr {min(max($yl, 0), $side)}] [expr {min(max($yh, 0), $side)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xl [lindex $xs [expr {$i - 1}]]
    set xh [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set yl [lindex $ys [expr {$j - 1}]]
      set yh [lindex $ys $j]
      if {[in_notch $xl $yl $xh $yh]} {
        continue
      }
      set covered 0
      foreach box $boxes {
        lassign $box bxl byl bxh byh
        if {$bxl <= $xl && $byl <= $yl && $bxh >= $xh && $byh >= $yh} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        return [list $xl $yl $xh $yh]
      }
    }
  }
  return {}
}

# Cells on M1, signals on M2 to M7, supplies on M8 and M9
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes {}
  if {[dict exists $layer_boxes $layer]} {
    set boxes [dict get $layer_boxes $layer]
  }
  set gap [uncovered $boxes]
  if {[llength $gap] > 0} {
    fail "obstruction on $layer leaves part of the L open: $gap"
  }
}

# OVERLAP: the reader drops it, as the kit defines no such layer, so it is
# read from the text. One polygon with the L's six corners.
set stream [open $::env(LEF)]
set text [read $stream]
close $stream
set overlap_shapes [regexp -all -inline {LAYER\s+OVERLAP\s*;\s*POLYGON([^;]*);} $text]
set l_corners [lsort [list "0 0" "$side 0" "$side $half" "$half $half" "$half $side" "0 $side"]]
if {[llength $overlap_shapes] != 2} {
  fail "[expr {[llength $overlap_shapes] / 2}] OVERLAP polygons, wanted one"
} else {
  set corners {}
  foreach {x y} [lindex $overlap_shapes 1] {
    lappend corners "[expr {round($x * $dbu)}] [expr {round($y * $dbu)}]"
  }
  if {[lsort $corners] ne $l_corners} {
    fail "OVERLAP polygon [lindex $overlap_shapes 1] is not the L"
  }
}

# Pins
proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc bterm_shapes {bterm} {
  global x0 y0
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  return [lsort $shapes]
}

# The edge that a shape touches; north and east only along the L's legs
proc edge_of {xl yl xh yh} {
  global half side
  if {$xl == 0} {
    return west
  } elseif {$yl == 0} {
    return south
  } elseif {$yh == $side && $xh <= $half} {
    return north_west_leg
  } elseif {$xh == $side && $yh <= $half} {
    return east_south_leg
  }
  return inside
}

set pins 0
set edge_count [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin"
    continue
  }
  incr pins
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType], port [$bterm getIoType]"
  }
  set shapes [mterm_shapes $mterm]
  if {[llength $shapes] == 0} {
    fail "pin $name has no shape"
    continue
  }
  foreach shape $shapes {
    if {[in_notch {*}[lrange $shape 1 4]]} {
      fail "pin $name has a shape over the notch: $shape"
    }
  }
  # Supply pins are the grid's top straps, made from its wires, on M9
  # only, where the parent feeds them
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        fail "supply pin $name has a shape on [lindex $shape 0], wanted M9 only"
      }
    }
    continue
  }
  if {$shapes ne [bterm_shapes $bterm]} {
    fail "pin $name has shapes $shapes, port [bterm_shapes $bterm]"
  }
  if {[string match be_* $name] || $name in {clk rclk rst_n rrst_n}} {
    set wanted west
  } elseif {[string match l2_* $name]} {
    set wanted south
  } elseif {[string match cmd_* $name] || [string match axi_* $name]} {
    set wanted north_west_leg
  } elseif {[string match scan_* $name]} {
    set wanted east_south_leg
  } else {
    fail "pin $name has no edge rule"
    continue
  }
  foreach shape $shapes {
    set edge [edge_of {*}[lrange $shape 1 4]]
    if {$edge ne $wanted} {
      fail "pin $name on $edge, wanted $wanted"
    }
  }
  dict incr edge_count $edge
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "pin [$mterm getName] is no port of the database"
  }
}
puts "  pins: $pins of [llength [$block getBTerms]] ports; signal pins by edge: $edge_count"

if {[llength $failures] > 0} {
  puts "CHECK lef_abstract FAIL: [llength $failures] problems"
  exit 1
}
puts "CHECK lef_abstract PASS"
exit 0
