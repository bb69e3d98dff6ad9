# Final database, DEF and netlist, extracted parasitics, the GDS, a layout
# picture and the area and router figures.

source flow/corners.tcl
set ::clock_tree_built 1
read_stage_db 5_5_eco
set block [ord::get_db_block]

# The router's patches are lost by extraction, so the database and the
# DEF are written first.
write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v

# Parasitics from the kit's extraction rules, which serve both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/6_final.spef

# GDS
# KLayout reads the DEF with the platform's layer map and the LEFs named in
# the technology file. Those are given with absolute paths: relative ones
# count from the DEF's folder, and a GDS streamed from elsewhere loses its
# vias with only a warning. The SRAMs have no layout and stay empty cells.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach ram {fakeram7_64x21 fakeram7_256x32} {
  lappend lef_files $platform/lef/$ram.lef
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach file $lef_files {
  append lef_entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set output [open $flow_build/klayout.lyt w]
puts -nonewline $output $technology
close $output

exec env GDS_ALLOW_EMPTY=fakeram7_.* klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=[file normalize $flow_build/6_final.def] \
  -rd in_files=[join [lmap file $gds_files { file normalize $file }]] \
  -rd seal_file= \
  -rd out_file=[file normalize $flow_build/6_final.gds] \
  -rd tech_file=[file normalize $flow_build/klayout.lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $flow_build/logs/6_final_gds.log

# Layout picture, without the supply grid, which would hide the cells
save_image -resolution 0.12 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/final.png

# Area and router figures
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set side [expr { double([[$block getDieArea] dx]) / $dbu }]
set outline_area [expr { 0.75 * $side * $side }]
# The router's markers of the last ECO round; a missing report is an error
set drc_markers 0
set drc_report $reports/5_5_eco_drc.rpt
if { ![file exists $drc_report] } {
  error "finish: no router report $drc_report"
}
set drc_file [open $drc_report]
foreach line [split [read $drc_file] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr drc_markers
  }
}
close $drc_file
set report [open $reports/final.txt w]
puts $report [format "cells (no taps, fill)  %8d" $cells]
puts $report [format "cell area              %8.1f um2" $cell_area]
puts $report [format "macro area             %8.1f um2" $macro_area]
puts $report [format "utilization            %8.1f %% of the L (%.1f um2)" \
  [expr { 100 * ($cell_area + $macro_area) / $outline_area }] $outline_area]
puts $report [format "router DRC markers     %8d" $drc_markers]
close $report
puts [exec cat $reports/final.txt]
