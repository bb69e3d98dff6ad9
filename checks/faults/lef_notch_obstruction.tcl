# Deliberate test fault: a copy of the block's abstract with an M4
# obstruction over the notch, with FAULT=pin, with be_req_valid moved to
# the east edge, or with FAULT=supply, with VDD's M9 straps on M8, so that
# checks/lef_abstract.tcl must fail on the copy. The abstract itself is
# left alone.
# Usage: openroad -no_init -exit checks/faults/lef_notch_obstruction.tcl
#   env LEF, default build/views/realgar_msu.lef
#   env OUT, default build/views/faults/lef_notch_obstruction.lef
#   env FAULT, obstruction (default), pin or supply
#   then: ODB=... LEF=$OUT openroad -no_init -exit checks/lef_abstract.tcl

set lef_file build/views/realgar_msu.lef
if {[info exists ::env(LEF)]} {
  set lef_file $::env(LEF)
}
set out_file build/views/faults/lef_notch_obstruction.lef
if {[info exists ::env(OUT)]} {
  set out_file $::env(OUT)
}
set fault obstruction
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}

set stream [open $lef_file]
set text [read $stream]
close $stream
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> side height]} {
  error "no SIZE in $lef_file"
}
set half [expr {$side / 2.0}]

if {$fault eq "obstruction"} {
  # A square of 4 um on M4, 1 um inside the notch's corner
  set low [format %.3f [expr {$half + 1}]]
  set high [format %.3f [expr {$half + 5}]]
  set planted "\n  OBS\n    LAYER M4 ;\n     RECT  $low $low $high $high ;\n"
  if {[regsub {\n  OBS\n} $text $planted text] != 1} {
    error "no OBS section in $lef_file"
  }
} elseif {$fault eq "pin"} {
  # The pin's shape, moved to the east edge at the same height
  set pattern {(\n  PIN be_req_valid\n.*?RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)}
  if {![regexp $pattern $text -> head xl yl xh yh tail]} {
    error "no shape of be_req_valid in $lef_file"
  }
  set width [expr {$xh - $xl}]
  set moved "$head[format %.3f [expr {$side - $width}]] $yl $side $yh$tail"
  regsub $pattern $text [string map {\\ \\\\ & \\&} $moved] text
} elseif {$fault eq "supply"} {
  # VDD's straps of its first LAYER statement moved from M9 down to M8
  set pattern {(\n  PIN VDD\n.*?LAYER )M9( ;)}
  if {[regsub $pattern $text {\1M8\2} text] != 1} {
    error "no M9 shape of VDD in $lef_file"
  }
} else {
  error "unknown FAULT $fault: obstruction, pin or supply"
}

file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts -nonewline $stream $text
close $stream
puts "planted fault $fault in $out_file"
