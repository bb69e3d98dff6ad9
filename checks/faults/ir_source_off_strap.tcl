# Deliberate test fault: moves the first VDD source of the bumps file onto the
# centre line of the nearest VSS strap on M9, so that checks/ir_sources.tcl
# must fail on the copy. The bumps file itself is left alone.
# Usage: openroad -no_init -exit checks/faults/ir_source_off_strap.tcl
#   env ODB, default build/flow/3_pdn.odb
#   env BUMPS, default signoff/realgar_msu.bumps.toml
#   env OUT, default build/bumps/ir_source_off_strap.toml
#   then: ODB=... BUMPS=$OUT openroad -no_init -exit checks/ir_sources.tcl

set odb_file build/flow/3_pdn.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set bumps_file signoff/realgar_msu.bumps.toml
if {[info exists ::env(BUMPS)]} {
  set bumps_file $::env(BUMPS)
}
set out_file build/bumps/ir_source_off_strap.toml
if {[info exists ::env(OUT)]} {
  set out_file $::env(OUT)
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set stream [open $bumps_file]
set lines [split [read -nonewline $stream] "\n"]
close $stream

# First entry of the VDD array
set number {-?[0-9]+(?:\.[0-9]+)?}
set index -1
set in_vdd 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {$line eq "VDD = \["} {
    set in_vdd 1
  } elseif {$in_vdd && [regexp "^\\\[\"(\[A-Za-z0-9_\]+)\", ($number), ($number)\\\],\$" $line -> layer x y]} {
    set index $i
    break
  }
}
if {$index < 0} {
  error "no VDD source in $bumps_file"
}

# Nearest VSS strap on the same layer, by the distance to its centre line
set x_dbu [expr {round($x * $dbu)}]
set y_dbu [expr {round($y * $dbu)}]
set best ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
      continue
    }
    if {$y_dbu < [$sbox yMin] || $y_dbu > [$sbox yMax]} {
      continue
    }
    set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2.0}]
    if {$best eq "" || abs($centre - $x_dbu) < abs($best - $x_dbu)} {
      set best $centre
    }
  }
}
if {$best eq ""} {
  error "no VSS strap on $layer at y = $y um"
}
set moved [format %g [expr {$best / double($dbu)}]]
lset lines $index "  \[\"$layer\", $moved, $y\],"
puts "VDD source at $x, $y um moved to $moved, $y um, onto a VSS strap"

file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream [join $lines "\n"]
close $stream
puts "wrote $out_file"
