# Deliberate test fault: a copy of a database with one fault that
# checks/floorplan.tcl must fail on. The database itself is left alone.
# Usage: ODB=build/flow/6_final.odb FAULT=chain FAULT_ODB=build/floorplan/faults/chain.odb \
#   openroad -no_init -exit checks/faults/floorplan_rules.tcl
#   optional: SCAN_CHAINS (default scan_chains.txt beside the database)
# FAULT=chain: the middle flop of chain 3 takes its SI from the middle flop
#   of chain 12, so that chain 3 ends there and chain 12 forks
# FAULT=layers: the database routes signals up to M8
# On a routed database:
# FAULT=m8: a signal net gets a 2 um wire on M8, above the signal layers
# FAULT=m1: a signal net gets a 2 um wire on M1, 5 um west of its first pin
# FAULT=notch: a signal net gets a 4 um wire on M4 inside the notch, and
#   scan_out[0] a second shape there

if { ![info exists ::env(FAULT_ODB)] } {
  error "FAULT_ODB must name the database to write"
}
set fault [expr { [info exists ::env(FAULT)] ? $::env(FAULT) : "chain" }]
if { $fault ni {chain layers m8 m1 notch} } {
  error "FAULT must be chain, layers, m8, m1 or notch, not $fault"
}
set chain_file [file join [file dirname $::env(ODB)] scan_chains.txt]
if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_file $::env(SCAN_CHAINS)
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# The flop at the middle of a chain, from the scan stage's list
proc middle_flop { chain } {
  global block chain_file
  set flops {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> listed position name] && $listed == $chain } {
      dict set flops $position $name
    }
  }
  close $handle
  if { [dict size $flops] < 2 } {
    error "chain $chain has [dict size $flops] flops in $chain_file"
  }
  set name [dict get $flops [expr { [dict size $flops] / 2 }]]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "no instance $name of chain $chain in the database"
  }
  return $inst
}

# A routed signal net: the one on the first scan flop's SI
proc routed_signal_net { } {
  global block
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if { $scan_input == "NULL" || [$scan_input getNet] == "NULL" } {
      continue
    }
    set net [$scan_input getNet]
    if { [$net getWire] != "NULL" } {
      return $net
    }
  }
  error "no routed net on a scan input"
}

# A straight wire added to a net's routing
proc add_wire { net layer_name x0 y0 x1 y1 } {
  global tech
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

if { $fault == "chain" } {
  set victim [middle_flop 3]
  set donor [middle_flop 12]
  set scan_input [$victim findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$donor findITerm QN] getNet]
  puts "floorplan_rules: [$victim getName] of chain 3 takes its SI from [$donor getName] of chain 12"
} elseif { $fault == "layers" } {
  $block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
  puts "floorplan_rules: signals route up to M8"
} elseif { $fault == "m8" } {
  set net [routed_signal_net]
  set box [[lindex [$net getITerms] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  add_wire $net M8 $x $y [expr { $x + 2 * $dbu }] $y
  puts "floorplan_rules: net [$net getName] has a wire on M8 from [expr { $x / double($dbu) }],\
    [expr { $y / double($dbu) }] um"
} elseif { $fault == "m1" } {
  set net [routed_signal_net]
  set box [[lindex [$net getITerms] 0] getBBox]
  set x [expr { [$box xMin] - 5 * $dbu }]
  set y [$box yMin]
  add_wire $net M1 $x $y [expr { $x + 2 * $dbu }] $y
  puts "floorplan_rules: net [$net getName] has a wire on M1 from [expr { $x / double($dbu) }],\
    [expr { $y / double($dbu) }] um"
} else {
  set net [routed_signal_net]
  set die [$block getDieArea]
  set x [expr { ([$die xMin] + [$die xMax]) / 2 + 2 * $dbu }]
  set y [expr { ([$die yMin] + [$die yMax]) / 2 + 2 * $dbu }]
  add_wire $net M4 $x $y [expr { $x + 4 * $dbu }] $y
  puts "floorplan_rules: net [$net getName] has a wire on M4 in the notch from [expr { $x / double($dbu) }],\
    [expr { $y / double($dbu) }] um"
  set bpin [lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set y [expr { $y + 2 * $dbu }]
  odb::dbBox_create $bpin $layer $x $y [expr { $x + $dbu }] [expr { $y + $dbu }]
  puts "floorplan_rules: scan_out\[0\] has a shape on [$layer getName] in the notch at [expr { $x / double($dbu) }],\
    [expr { $y / double($dbu) }] um"
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
