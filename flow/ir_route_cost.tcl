# Routing cost of a grid: global route of a placed database with the
# flow's signal layers and adjustment (flow/setup.tcl), for comparing the
# resources and usage of M2 to M7 between grids. Nothing is written but the
# report; before clock trees the clock nets are routed as plain nets.
# Usage: openroad -no_init -exit flow/ir_route_cost.tcl
#   env IR_DB       database (required)
#   env IR_REPORT   congestion report file (required)
#   env FLOW_BUILD  for flow/setup.tcl, default build/flow

foreach name {IR_DB IR_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ir_route_cost: FAIL: env $name is not set"
    exit 1
  }
}
if { ![file exists $::env(IR_DB)] } {
  puts "ir_route_cost: FAIL: no database $::env(IR_DB)"
  exit 1
}
if { ![info exists ::env(FLOW_BUILD)] } {
  set ::env(FLOW_BUILD) build/flow
}
source flow/setup.tcl
read_db $::env(IR_DB)
read_sdc [expr { [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc" }]
set_signal_layers
global_route -congestion_report_file $::env(IR_REPORT) -verbose
puts "ir_route_cost: routed $::env(IR_DB)"
