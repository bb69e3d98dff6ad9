# A grid variant on a copy of a placed (or later) database: removes every
# supply wire, via and block pin of VDD and VSS, builds the variant named in
# IR_GRID from flow/pdn_grid.tcl, checks it and writes the copy. The cells
# stay where they are. The source database is only read.
# Usage: openroad -no_init -exit flow/ir_grid.tcl
#   env IR_DB      database to start from (required)
#   env IR_GRID    variant name in flow/pdn_grid.tcl (required)
#   env IR_GRID_DB database to write (required, must differ from IR_DB)

foreach name {IR_DB IR_GRID IR_GRID_DB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ir_grid: FAIL: env $name is not set"
    exit 1
  }
}
set in_db $::env(IR_DB)
set out_db $::env(IR_GRID_DB)
if { [file normalize $in_db] eq [file normalize $out_db] } {
  puts "ir_grid: FAIL: IR_GRID_DB must not be the database it starts from"
  exit 1
}
if { ![file exists $in_db] } {
  puts "ir_grid: FAIL: no database $in_db"
  exit 1
}

source flow/pdn_grid.tcl
source flow/pdn_grid_trials.tcl
set grid [pdn_grid_variant $::env(IR_GRID)]

read_db $in_db
set block [ord::get_db_block]

# Remove the present grid: special wires (straps, rails and vias) and the
# block pins that pdngen made on M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts "ir_grid: FAIL: no net $net_name"
    exit 1
  }
  set removed 0
  foreach swire [$net getSWires] {
    incr removed [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  puts "ir_grid: removed $removed shapes of $net_name"
}

puts "ir_grid: variant $::env(IR_GRID): $grid"
pdn_grid_define $grid
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

file mkdir [file dirname $out_db]
write_db $out_db
puts "ir_grid: wrote $out_db"
