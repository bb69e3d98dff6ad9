# A copy of a database with chosen like-pin exchanges undone and its gate
# clones taken out, their loads moved back to the gate that they copy.
# The exchanges come from pin_changes.py: CHANGES names a file of lines
# "INSTANCE PIN PIN", numbered from 0 in order, and CHOSEN lists the numbers
# to undo (comma-separated, may be empty). A clone is an instance named
# clone*; the gate it copies is the one of the same cell with the same
# input nets.
#
#   IN=DB OUT=DB CHANGES=FILE CHOSEN=0,1,2 openroad -no_init -exit undo_pin_changes.tcl

read_db $::env(IN)
set block [ord::get_db_block]

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

set clones {}
foreach inst [$block getInsts] {
  if { [string match clone* [$inst getName]] } {
    lappend clones $inst
  }
}
foreach clone $clones {
  set original ""
  foreach iterm [$clone getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { $inst != $clone && [$inst getMaster] == [$clone getMaster] \
             && [input_nets $inst] == [input_nets $clone] } {
        set original $inst
      }
    }
    break
  }
  if { $original == "" } {
    error "undo_pin_changes: no gate that [$clone getName] copies"
  }
  set clone_net [[$clone findITerm Y] getNet]
  set original_net [[$original findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if { [$iterm getInst] != $clone } {
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  puts "undo_pin_changes: [$clone getName] taken out, its loads on [$original getName]"
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
}

set chosen [split $::env(CHOSEN) ,]
set number 0
set file [open $::env(CHANGES)]
while { [gets $file line] >= 0 } {
  if { [lsearch -exact $chosen $number] >= 0 } {
    lassign $line name first_pin second_pin
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "undo_pin_changes: no instance $name"
    }
    set first [$inst findITerm $first_pin]
    set second [$inst findITerm $second_pin]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "undo_pin_changes: $name $first_pin and $second_pin exchanged back"
  }
  incr number
}
close $file
write_db $::env(OUT)
