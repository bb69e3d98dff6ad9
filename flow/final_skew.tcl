# Clock insertion delay of the final layout by kind of sink, with the
# extracted parasitics, in one session per corner (CORNERS names one): the
# latest arrival at the slow corner, the earliest at the fast one, as the
# tree stage's report gives them at the placement estimate
# (reports/cts.txt). Registers count as gated when a clock gate drives
# their clock pin; a register with a delay buffer of the ECO ahead of its
# clock pin counts as ungated.

source flow/corners.tcl
source flow/clock_report.tcl
set corner [lindex $corners 0]
if { [llength $corners] != 1 } {
  error "final_skew: name one corner in CORNERS"
}
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_db $flow_build/6_final.odb
read_spef $flow_build/6_final.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7*" *] -filter "lib_pin_name == clk"]
set report [open $reports/final_skew_$corner.txt w]
puts $report "Insertion delay of the final layout, $corner corner, func mode (ps): sinks, min, mean, max, spread"
foreach clock {clk rclk} {
  set kinds [list "ungated registers" [clock_registers $clock 0] "gated registers" [clock_registers $clock 1]]
  set clock_gate_pins {}
  foreach pin $gate_pins {
    if { [get_full_name [get_property $pin clocks]] == $clock } {
      lappend clock_gate_pins $pin
    }
  }
  lappend kinds "clock gates" $clock_gate_pins
  if { $clock == "clk" } {
    lappend kinds "SRAMs" $sram_pins
  }
  foreach { kind pins } $kinds {
    if { [llength $pins] == 0 } {
      error "final_skew: no $kind on $clock"
    }
    puts $report [format "  %-4s %-18s %-4s %s" $clock $kind $corner [arrival_figures $pins $property]]
  }
}
close $report
puts [exec cat $reports/final_skew_$corner.txt]
