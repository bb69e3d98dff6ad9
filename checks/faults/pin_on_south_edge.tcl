# Deliberate test fault: moves be_req_valid to the south edge of the database (env ODB, default the final one),
# so that checks/floorplan.tcl must fail on it.
set odb_file build/flow/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set bterm [$block findBTerm be_req_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  set x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 4}]
  odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}
write_db $odb_file
