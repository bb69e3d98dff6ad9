# Placement: timing-driven global placement, electrical repair, detailed
# placement, and setup repair at the slow corner in func mode.

source flow/setup.tcl
read_stage_db 3_pdn
set block [ord::get_db_block]

# Synthesis sized its buffers without wires. Take them out, and let
# repair_design buffer the placed nets instead.
remove_buffers

# Global placement
set_signal_layers
global_placement -timing_driven -routability_driven -density 0.60

# Port buffers
# Every port that switches gets a buffer beside its pin, so that the parent
# sees one small load and a known drive, scan_mode too, which is constant
# in every mode but reaches the SRAM enables and the reset bypasses across
# the block. The clock ports are left to the trees, and the scan data ports
# get theirs when the chains are stitched.
buffer_all_ports

# Synthesis ties constants to one cell each. Give every load its own tie
# cell beside it, then repair slew, capacitance and fanout.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design_all_nets
detailed_placement
check_placement -verbose

# Setup repair at the slow corner
# Placement's wire estimate is optimistic: at global routing the same
# placement read 35 to 70 ps worse on the long, high-fanout nets of the
# spill engine. The margin makes up for most of that.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
# Timing in every mode comes from report_timing.tcl, in sessions of its own.

# Cell area and the threshold flavours of the cells
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
array set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match BUF* $name] } {
    incr buffers
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  incr flavour_count($flavour)
}

# Utilization over the L, whose area is three quarters of the square
set side [expr { double([[$block getDieArea] dx]) / $dbu }]
set outline_area [expr { 0.75 * $side * $side }]
set area_report [open $reports/place_area.txt w]
puts $area_report [format "outline area (L)       %8.1f um2" $outline_area]
puts $area_report [format "cells and taps         %8.1f um2" $cell_area]
puts $area_report [format "macros                 %8.1f um2" $macro_area]
puts $area_report [format "utilization            %8.1f %%" [expr { 100 * ($cell_area + $macro_area) / $outline_area }]]
puts $area_report [format "cells (no taps)        %8d, of which %d buffers" $cells $buffers]
foreach flavour {L R SL} {
  puts $area_report [format "  %-3s VT               %8d  %5.1f %%" $flavour $flavour_count($flavour) \
    [expr { 100.0 * $flavour_count($flavour) / $cells }]]
}
close $area_report
puts [exec cat $reports/place_area.txt]

# Layout picture, without the supply nets, which would hide the cells
save_image -resolution 0.15 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/place.png

write_db $flow_build/4_place.odb
