# IR feed points for sign-off, taken from the power grid. They stand for the
# shader core's bumps on M9: one per rail every 50 um in each axis, none
# over the notch. VDD sits at x = 12.5 + 50i, y = 37.5 + 50j um and VSS at
# x = 37.5 + 50i, y = 12.5 + 50j um from the die's lower left corner, so
# that each rail has the same pattern mirrored across the diagonal, and no
# bump lies on the die's edge. (Run r12 had VSS at 50k um in both axes:
# a row and a column of its bumps sat on the edges with half a pad off the
# die, and VSS dropped 9.9% against 6.2% on VDD.) A bump is a pad of 16 um
# square: it feeds every M9 strap of its own net that crosses the pad, at
# the pad's centre line and 6 um to either side along the strap.
# Usage: openroad -no_init -exit flow/bumps.tcl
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
set pad_points_um {-6.0 0.0 6.0}
set rail_offset_um {VDD {12.5 37.5} VSS {37.5 12.5}}

proc stop {text} {
  puts "bumps: FAIL: $text"
  exit 1
}

if {![file exists $odb_file]} {
  stop "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline: a square with its northeast quarter removed. The L includes its
# edges; the notch is open, so its edges belong to the L.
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

# Straps of a net on a layer, each as its centre line {x_low y_low x_high y_high},
# in order of position
proc strap_lines {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }
  set lines {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      set xl [$sbox xMin]
      set yl [$sbox yMin]
      set xh [$sbox xMax]
      set yh [$sbox yMax]
      if {$xh - $xl <= $yh - $yl} {
        set x [expr {($xl + $xh) / 2.0}]
        lappend lines [list $x $yl $x $yh]
      } else {
        set y [expr {($yl + $yh) / 2.0}]
        lappend lines [list $xl $y $xh $y]
      }
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $lines]]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# Points where the lines cross a pad of the given half side centred at
# (x, y): on each line through the pad, at the pad's centre line and at the
# given offsets along the line
proc pad_points {lines x y half offsets} {
  set points {}
  foreach line $lines {
    lassign $line xl yl xh yh
    if {$xl == $xh} {
      if {abs($xl - $x) > $half || $yh < $y - $half || $yl > $y + $half} {
        continue
      }
      foreach offset $offsets {
        lappend points [list $xl [clamp [expr {$y + $offset}] [expr {max($yl, $y - $half)}] [expr {min($yh, $y + $half)}]]]
      }
    } else {
      if {abs($yl - $y) > $half || $xh < $x - $half || $xl > $x + $half} {
        continue
      }
      foreach offset $offsets {
        lappend points [list [clamp [expr {$x + $offset}] [expr {max($xl, $x - $half)}] [expr {min($xh, $x + $half)}]] $yl]
      }
    }
  }
  return [lsort -unique $points]
}

# Micrometres with no trailing zeros
proc um {value} {
  global dbu
  set text [format %.4f [expr {$value / double($dbu)}]]
  set text [string trimright [string trimright $text 0] .]
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

set bump_pitch [expr {round($bump_pitch_um * $dbu)}]
set half_pad [expr {$pad_um / 2.0 * $dbu}]
set offsets {}
foreach offset_um $pad_points_um {
  lappend offsets [expr {$offset_um * $dbu}]
}
set sources {}
set dropped {}
foreach {rail offset_um} $rail_offset_um {
  set lines [strap_lines $rail $bump_layer]
  if {[llength $lines] == 0} {
    stop "net $rail has no $bump_layer strap"
  }
  lassign $offset_um offset_x_um offset_y_um
  set points {}
  set bumps 0
  for {set y [expr {$y0 + round($offset_y_um * $dbu)}]} {$y <= $y1} {incr y $bump_pitch} {
    for {set x [expr {$x0 + round($offset_x_um * $dbu)}]} {$x <= $x1} {incr x $bump_pitch} {
      if {![on_l $x $y]} {
        continue
      }
      set bump_points {}
      foreach point [pad_points $lines $x $y $half_pad $offsets] {
        if {[on_l {*}$point]} {
          lappend bump_points $point
        }
      }
      if {[llength $bump_points] == 0} {
        lappend dropped "$rail at [um $x], [um $y] um: no $bump_layer strap of $rail under the pad"
        continue
      }
      lappend points {*}$bump_points
      incr bumps
    }
  }
  if {[llength $points] == 0} {
    stop "no source for $rail"
  }
  dict set sources $rail $points
  puts "  $rail: $bumps bumps, [llength $points] source points"
}
foreach reason $dropped {
  puts "  dropped: $reason"
}

# Written whole, then moved into place
set side_um [um [expr {$x1 - $x0}]]
set out [open $bumps_file.new w]
puts $out "# Generated by flow/bumps.tcl from the power grid in $odb_file; do not edit."
puts $out "# IR feed points: the shader core's bumps on $bump_layer, one per rail every 50 um in each axis, none over the notch."
puts $out "# VDD at x = 12.5 + 50i, y = 37.5 + 50j um, VSS at x = 37.5 + 50i, y = 12.5 + 50j um; each bump a 16 um pad that feeds"
puts $out "# every $bump_layer strap of its net under it, at the pad's centre line and 6 um to either side."
puts $out "# Outline side S = $side_um um; run `make bumps` when the outline or the grid changes."
foreach reason $dropped {
  puts $out "# Dropped: $reason"
}
puts $out ""
puts $out "\[power.sources\]"
dict for {rail points} $sources {
  puts $out "$rail = \["
  foreach point $points {
    lassign $point px py
    puts $out "  \[\"$bump_layer\", [um $px], [um $py]\],"
  }
  puts $out "\]"
}
close $out
file rename -force $bumps_file.new $bumps_file
puts "bumps: wrote $bumps_file"
