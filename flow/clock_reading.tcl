# Reading of a stage's clock trees at the slow corner: the insertion delay
# and spread of each kind of sink, and the common clock path credit
# (clock reconvergence pessimism removal) on the worst setup paths, with
# the placement's wire estimate and the flow's own view.
#
# Environment: STAGE (a database with trees, 4_2_cts_tree or later),
# READING_REPORT (the report file), READING_COUNT (worst paths, 10 by
# default).

source flow/corners.tcl
source flow/clock_report.tcl
foreach name {STAGE READING_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock_reading: the environment variable $name is not set"
  }
}
set count [expr { [info exists ::env(READING_COUNT)] ? $::env(READING_COUNT) : 10 }]
set ::clock_tree_built 1
read_stage_db $::env(STAGE)
set_signal_layers
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(READING_REPORT) w]
puts $report "Clock reading of $::env(STAGE), slow corner, propagated clocks, placement parasitics (ps)"
puts $report "insertion delay: sinks, min, mean, max, spread"
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7*" *] -filter "lib_pin_name == clk"]
foreach clock {clk rclk} {
  set clock_gate_pins {}
  foreach pin $gate_pins {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 1 && [get_full_name $clocks] == $clock } {
      lappend clock_gate_pins $pin
    }
  }
  set kinds [list "ungated registers" [clock_registers $clock 0] "gated registers" [clock_registers $clock 1] \
    "clock gates" $clock_gate_pins]
  if { $clock == "clk" } {
    lappend kinds "SRAMs" $sram_pins
  }
  foreach { kind pins } $kinds {
    if { [llength $pins] == 0 } {
      puts $report [format "  %-4s %-18s none" $clock $kind]
      continue
    }
    puts $report [format "  %-4s %-18s %s" $clock $kind [arrival_figures $pins arrival_max_rise]]
  }
}

# The credit of each path is read from its full report, where OpenSTA
# names it 'clock reconvergence pessimism'
# Worst setup paths, of every kind and then register to register only
# (gate enables left out), each with its credit
proc report_worst { report title path_ends count } {
  puts $report ""
  puts $report "$title: slack, common path credit, startpoint -> endpoint"
  set keyed [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]]
  foreach entry [lrange $keyed 0 [expr { $count - 1 }]] {
    lassign $entry slack path_end
    set options {-format full_clock_expanded -digits 1}
    sta::parse_report_path_options clock_reading options full_clock_expanded 1
    sta::redirect_string_begin
    sta::report_path_ends [list $path_end]
    set text [sta::redirect_string_end]
    set credit 0.0
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value] } {
        set credit $value
      }
    }
    puts $report [format "  %8.1f %6.1f  %s -> %s" $slack $credit [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
report_worst $report "worst setup paths" [find_timing_paths -path_delay max -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack] $count
report_worst $report "worst register to register setup paths" [find_timing_paths -path_delay max \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack] $count
close $report
puts [exec cat $::env(READING_REPORT)]
