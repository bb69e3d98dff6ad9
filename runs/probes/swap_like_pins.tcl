# A copy of a database whose logic is unchanged: the nets on two like pins
# (pins that the cell's function treats alike) are exchanged on a seeded
# share of the gates in the fan-in of the spill gather's registers, up to
# six gates deep. Used to see whether a check's verdict follows the logic
# or the netlist's structure.
#
#   IN=DB OUT=DB SEED=N SHARE=0.3 PINS=wide openroad -no_init -exit swap_like_pins.tcl
#
# PINS=wide exchanges B and C of AND3, AND4, OR3, OR4, OA211 and AOI211
# gates; PINS=narrow exchanges A and B of two-input AND, OR, NAND, NOR, XOR
# and XNOR gates.

read_db $::env(IN)
set block [ord::get_db_block]
expr { srand($::env(SEED)) }
switch $::env(PINS) {
  wide {
    set pattern {^(AND3|AND4|OR3|OR4|OA211|AOI211)x}
    set pins {B C}
  }
  narrow {
    set pattern {^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x}
    set pins {A B}
  }
  default {
    error "swap_like_pins: PINS must be wide or narrow"
  }
}

# Nets of the gather's register inputs, then their drivers' inputs
set queue {}
foreach inst [$block getInsts] {
  if { [string match "u_spill.u_gather.*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [list [$iterm getNet] 0]
      }
    }
  }
}
if { ![llength $queue] } {
  error "swap_like_pins: no register of u_spill.u_gather"
}
set seen [dict create]
set gates [dict create]
while { [llength $queue] } {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] || $depth > 6 } {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    continue
  }
  if { [regexp $pattern [$master getName]] } {
    dict set gates [$inst getName] $inst
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend queue [list [$iterm getNet] [expr { $depth + 1 }]]
    }
  }
}

set swapped 0
foreach name [lsort [dict keys $gates]] {
  if { rand() >= $::env(SHARE) } {
    continue
  }
  set inst [dict get $gates $name]
  set first [$inst findITerm [lindex $pins 0]]
  set second [$inst findITerm [lindex $pins 1]]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  incr swapped
}
puts "swap_like_pins: $swapped of [dict size $gates] gates in the gather's fan-in"
write_db $::env(OUT)
