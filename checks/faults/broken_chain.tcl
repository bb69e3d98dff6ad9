# Deliberate test fault: breaks scan chain 5 at its middle flop and writes
# the result to another database, so that checks/scan_flush.tcl must fail on it.
# Usage: ODB=build/flow/4_1_scan.odb FAULT=stitch FAULT_ODB=build/scan_flush/faults/stitch.odb \
#   openroad -no_init -exit checks/faults/broken_chain.tcl
# FAULT=stitch: the middle flop takes its SI from the flop ten places before
#   it, so that nine flops drop out of the chain
# FAULT=enable: the middle flop's SE is tied low, so that it takes its D in
#   place of its SI while the stitching stays as it was

if { ![info exists ::env(FAULT_ODB)] } {
  error "FAULT_ODB must name the database to write"
}
set fault [expr { [info exists ::env(FAULT)] ? $::env(FAULT) : "stitch" }]
if { $fault ni {stitch enable} } {
  error "FAULT must be stitch or enable, not $fault"
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Chain 5 from scan_out back to scan_in: through a scan flop by its SI, a
# lockup latch by its D, a buffer or inverter by its A
set chain_flops {}
set net [[$block findBTerm "scan_out\[5\]"] getNet]
while { [$net getFirstOutput] != "NULL" } {
  set inst [[$net getFirstOutput] getInst]
  if { [$inst findITerm SI] != "NULL" } {
    set chain_flops [linsert $chain_flops 0 $inst]
  }
  foreach pin {SI D A} {
    set input [$inst findITerm $pin]
    if { $input != "NULL" } {
      break
    }
  }
  set net [$input getNet]
}
if { [llength $chain_flops] < 20 } {
  error "chain 5 has [llength $chain_flops] flops, too few to break in its middle"
}
set position [expr { [llength $chain_flops] / 2 }]
set middle [lindex $chain_flops $position]

if { $fault == "stitch" } {
  set earlier [lindex $chain_flops [expr { $position - 10 }]]
  set scan_input [$middle findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$earlier findITerm QN] getNet]
  puts "broken_chain: chain 5 position $position, [$middle getName], takes its SI from position\
    [expr { $position - 10 }], [$earlier getName]"
} else {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_fault_tie]
  $tie setLocation {*}[$middle getLocation]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block scan_enable_fault]
  [$tie findITerm L] connect $tie_net
  set enable [$middle findITerm SE]
  $enable disconnect
  $enable connect $tie_net
  puts "broken_chain: chain 5 position $position, [$middle getName], has its SE tied low"
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
