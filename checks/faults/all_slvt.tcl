# Deliberate test fault: swaps every LVT and RVT cell of the database (env ODB, default the final one) to its SLVT
# twin, so that checks/vt_share.tcl must fail on it.
set odb_file build/flow/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
read_db $odb_file
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
write_db $odb_file
