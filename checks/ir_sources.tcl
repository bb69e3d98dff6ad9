# IR feed points against the power grid. Every source in the bumps file lies
# on the centre line of an M9 strap of its own net and on no other net's M9
# wire, on the L and off the notch, under the 16 um pad of a point of its
# rail's 50 um bump pattern (VDD at x = 12.5 + 50i, y = 37.5 + 50j um, VSS
# at x = 37.5 + 50i, y = 12.5 + 50j um, from the die's lower left corner).
# Every pattern point on the L has a source, or a "# Dropped:" line whose
# reason holds for the database.
# Usage: openroad -no_init -exit checks/ir_sources.tcl
#   env ODB, default build/flow/3_pdn.odb
#   env BUMPS, default signoff/realgar_msu.bumps.toml

set odb_file build/flow/3_pdn.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set bumps_file signoff/realgar_msu.bumps.toml
if {[info exists ::env(BUMPS)]} {
  set bumps_file $::env(BUMPS)
}

set bump_layer M9
set bump_pitch_um 50.0
set pad_um 16.0
set rail_offset_um {VDD {12.5 37.5} VSS {37.5 12.5}}
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "  fail: $text"
}

proc stop {text} {
  puts "  fail: $text"
  puts "ir sources: FAIL"
  exit 1
}

foreach file [list $odb_file $bumps_file] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

# Bumps file: comments, blank lines, one [power.sources] table, and in it
# arrays of ["LAYER", x, y] entries, one a line. Anything else fails.
set number {-?[0-9]+(?:\.[0-9]+)?}
set entry_pattern "^\\\[\"(\[A-Za-z0-9_\]+)\", ($number), ($number)\\\],\$"
set dropped_pattern "^# Dropped: (\[A-Za-z0-9_\]+) at ($number), ($number) um: (.+)\$"
set sources {}
set dropped {}
set state outside
set line_number 0
set stream [open $bumps_file]
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match "#*" $line]} {
    if {[regexp $dropped_pattern $line -> rail x y reason]} {
      lappend dropped [list $rail $x $y $reason $line_number]
    } elseif {[string match "# Dropped*" $line]} {
      fail "line $line_number of $bumps_file not parsed: $line"
    }
    continue
  }
  switch $state {
    outside {
      if {$line eq "\[power.sources\]"} {
        set state table
        dict set sources "" {}
      } else {
        fail "line $line_number of $bumps_file not parsed: $line"
      }
    }
    table {
      if {[regexp {^([A-Za-z0-9_]+) = \[$} $line -> rail] && ![dict exists $sources $rail]} {
        set state array
        dict set sources $rail {}
      } else {
        fail "line $line_number of $bumps_file not parsed: $line"
      }
    }
    array {
      if {[regexp $entry_pattern $line -> layer x y]} {
        dict lappend sources $rail [list $layer $x $y $line_number]
      } elseif {$line eq "\]"} {
        set state table
      } else {
        fail "line $line_number of $bumps_file not parsed: $line"
      }
    }
  }
}
close $stream
if {$state eq "outside"} {
  fail "$bumps_file has no \[power.sources\] table"
} elseif {$state eq "array"} {
  fail "$bumps_file ends inside the $rail array"
}
dict unset sources ""
foreach rail [dict keys $sources] {
  if {![dict exists $rail_offset_um $rail]} {
    fail "$bumps_file has sources for $rail, which has no bump pattern"
  }
}
foreach item $dropped {
  lassign $item rail x y reason line_number
  if {![dict exists $rail_offset_um $rail]} {
    fail "line $line_number of $bumps_file drops a bump of $rail, which has no bump pattern"
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline: the L includes its edges, the notch is open
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
if {$x1 - $x0 != $y1 - $y0} {
  stop "die area is not square"
}
set half_x [expr {($x0 + $x1) / 2.0}]
set half_y [expr {($y0 + $y1) / 2.0}]

proc on_l {x y} {
  global x0 y0 x1 y1 half_x half_y
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  return [expr {!($x > $half_x && $y > $half_y)}]
}

# Wires of a net on a layer, as boxes
proc layer_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

proc inside {x y box} {
  lassign $box xl yl xh yh
  return [expr {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh}]
}

# Distance from a point to the centre line of a box along its length, and the
# offset across it
proc centre_line_distance {x y box} {
  lassign $box xl yl xh yh
  if {$xh - $xl <= $yh - $yl} {
    set across [expr {abs($x - ($xl + $xh) / 2.0)}]
    set along [expr {max($yl - $y, 0, $y - $yh)}]
  } else {
    set across [expr {abs($y - ($yl + $yh) / 2.0)}]
    set along [expr {max($xl - $x, 0, $x - $xh)}]
  }
  return [list [expr {hypot($across, $along)}] $across]
}

# Pitch of a net's straps: the smallest step between the centres of its
# straps in one direction
proc strap_pitch {boxes} {
  set centres {}
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$xh - $xl <= $yh - $yl} {
      lappend centres [expr {($xl + $xh) / 2.0}]
    }
  }
  if {[llength $centres] == 0} {
    foreach box $boxes {
      lassign $box xl yl xh yh
      lappend centres [expr {($yl + $yh) / 2.0}]
    }
  }
  set centres [lsort -real -unique $centres]
  set pitch ""
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set step [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  return $pitch
}

proc um {value} {
  global dbu
  set text [format %.4f [expr {$value / double($dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

# M9 wires of every net, for sources that touch a wrong one
set wires_of {}
foreach net [$block getNets] {
  set boxes [layer_boxes $net $bump_layer]
  if {[llength $boxes] > 0} {
    dict set wires_of [$net getName] $boxes
  }
}

set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
set half_pad [expr {$pad_um / 2.0 * $dbu}]
foreach {rail offset_um} $rail_offset_um {
  if {![dict exists $sources $rail] || [llength [dict get $sources $rail]] == 0} {
    fail "$bumps_file has no sources for $rail"
    continue
  }
  if {![dict exists $wires_of $rail]} {
    fail "net $rail has no wire on $bump_layer"
    continue
  }
  set straps [dict get $wires_of $rail]
  set pitch [strap_pitch $straps]
  if {$pitch eq ""} {
    fail "net $rail has fewer than two $bump_layer straps, so no strap pitch"
    continue
  }
  set offset_x [expr {round([lindex $offset_um 0] * $dbu)}]
  set offset_y [expr {round([lindex $offset_um 1] * $dbu)}]
  set rail_failures [llength $failures]

  # Each source
  set claimed {}
  set largest_shift 0.0
  foreach source [dict get $sources $rail] {
    lassign $source layer x_um y_um line_number
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set name "$rail source at $x_um, $y_um um (line $line_number)"
    if {$layer ne $bump_layer} {
      fail "$name is on $layer, not $bump_layer"
      continue
    }
    if {![on_l $x $y]} {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        fail "$name lies on the notch"
      } else {
        fail "$name lies outside the die"
      }
    }
    set own {}
    foreach box $straps {
      if {[inside $x $y $box]} {
        lappend own $box
      }
    }
    set others {}
    dict for {other boxes} $wires_of {
      if {$other eq $rail} {
        continue
      }
      foreach box $boxes {
        if {[inside $x $y $box]} {
          lappend others $other
          break
        }
      }
    }
    if {[llength $others] > 0} {
      fail "$name lies on $bump_layer wires of [join $others {, }]"
    }
    if {[llength $own] == 0} {
      fail "$name lies on no $bump_layer wire of $rail"
    } else {
      set across_best ""
      foreach box $own {
        set across [lindex [centre_line_distance $x $y $box] 1]
        if {$across_best eq "" || $across < $across_best} {
          set across_best $across
        }
      }
      # Half a unit off counts as on, since the file holds whole units
      if {$across_best > 0.5} {
        fail "$name is [um $across_best] um off the centre line of its strap"
      }
    }
    # Its pattern point, whose pad must hold it
    set px [expr {$x0 + $offset_x + round(($x - $x0 - $offset_x) / double($bump_pitch)) * $bump_pitch}]
    set py [expr {$y0 + $offset_y + round(($y - $y0 - $offset_y) / double($bump_pitch)) * $bump_pitch}]
    set shift [expr {max(abs($x - $px), abs($y - $py))}]
    if {$shift > $half_pad} {
      fail "$name lies [um $shift] um from its pattern point [um $px], [um $py] um, outside its [format %g $pad_um] um pad"
      continue
    }
    if {![on_l $px $py]} {
      fail "$name stands for the pattern point [um $px], [um $py] um, which is off the L"
      continue
    }
    dict lappend claimed "$px $py" $line_number
    set largest_shift [expr {max($largest_shift, $shift)}]
  }

  # Dropped bumps: the reason must hold, and the point must be a pattern point on the L without a source
  set excused {}
  foreach item $dropped {
    lassign $item dropped_rail x_um y_um reason line_number
    if {$dropped_rail ne $rail} {
      continue
    }
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set name "$rail bump dropped at $x_um, $y_um um (line $line_number)"
    if {($x - $x0 - $offset_x) % $bump_pitch != 0 || ($y - $y0 - $offset_y) % $bump_pitch != 0 || ![on_l $x $y]} {
      fail "$name is not a pattern point on the L"
      continue
    }
    if {[dict exists $claimed "$x $y"]} {
      fail "$name has a source on line [dict get $claimed "$x $y"]"
      continue
    }
    set under_pad 0
    foreach box $straps {
      lassign $box xl yl xh yh
      if {$xl <= $x + $half_pad && $xh >= $x - $half_pad && $yl <= $y + $half_pad && $yh >= $y - $half_pad} {
        incr under_pad
      }
    }
    if {$reason ne "no $bump_layer strap of $rail under the pad" || $under_pad > 0} {
      fail "$name for a reason that does not hold: $reason ($under_pad $rail straps under the pad)"
      continue
    }
    dict set excused "$x $y" $line_number
  }

  # Every pattern point on the L
  set pattern_count 0
  for {set y [expr {$y0 + $offset_y}]} {$y <= $y1} {incr y $bump_pitch} {
    for {set x [expr {$x0 + $offset_x}]} {$x <= $x1} {incr x $bump_pitch} {
      if {![on_l $x $y]} {
        continue
      }
      incr pattern_count
      if {![dict exists $claimed "$x $y"] && ![dict exists $excused "$x $y"]} {
        fail "$rail pattern point [um $x], [um $y] um has no source and no reason"
      }
    }
  }
  set verdict [expr {[llength $failures] == $rail_failures ? "ok" : "FAIL"}]
  puts "  $rail: [llength [dict get $sources $rail]] sources, $pattern_count pattern points on the L, [dict size $claimed] fed, [dict size $excused] dropped with reason, largest distance from the pad centre [um $largest_shift] um: $verdict"
}

if {[llength $failures] > 0} {
  puts "ir sources: FAIL: [llength $failures] [expr {[llength $failures] == 1 ? "problem" : "problems"}]"
  exit 1
}
puts "ir sources: PASS"
exit 0
