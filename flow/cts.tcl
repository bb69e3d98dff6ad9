# Clock trees for clk and rclk, the clock gates and the SRAMs' clock taps.
# Setup and hold repair follow in a session of their own (cts_repair.tcl).

source flow/corners.tcl
source flow/clock_report.tcl
read_stage_db 4_1_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_signal_layers
set_clock_wire_rc

# Clock gates with their enable tied high were removed, and the others
# split by location and sized, at placement (place.tcl)

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, unbalanced
# against the registers, so they leave the clk net now and are tapped from
# the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Trees
# Only the two clock ports are roots, so the gated nets get no tree below
# their gates. The builder would put the gates on a tree of their own
# beside the registers', parting from it at the clock port, as it does
# for any sink with an insertion delay: on release 1.0's worst path the
# launch register sat under a gate on that tree (331 ps) and the capture
# register on the register tree (298 ps), so pessimism removal credited
# nothing and the 5% derate acted on the whole of both. Without insertion
# delays (-no_insertion_delay) the gates are sinks of the register tree,
# clustered with the registers near them, so that gated and ungated
# registers share one trunk from the port down to the leaf clusters where
# they part; the gated registers then come a gate's delay after the
# ungated ones, which the steps below even out.
# Register clusters of at most 16 sinks within 25 um: with the builder's
# 50 um, 51 leaf buffers of run r12 left their registers' clock pins over
# 60 ps of slew at the typical corner, on wire alone (BUFx12 at 3 to 11
# sinks).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -clk_nets {clk rclk} -no_insertion_delay

# The trees are matched on the latency inside the block. The parent's
# divider lag of rclk is left out until the constraints are read again.
set_clock_latency -source 0 [get_clocks rclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates sized for the slew at their registers
# Sign-off holds clock pins to 60 ps at the typical corner, which is about
# 85 ps at the slow corner of this flow (ratio 0.7, read on run r12's
# gates). Each gate whose worst register clock pin is over the target at
# the slow corner, with the placement's wire estimate, steps up one size,
# until all meet it or have the largest gate.
set gate_slew_target 70.0
set gate_masters {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R \
  ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
proc gate_sink_slew { gate } {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}
set gates_resized 0
for { set round 0 } { $round < [llength $gate_masters] } { incr round } {
  set stepped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match ICG* $master] || [gate_sink_slew $inst] <= $gate_slew_target } {
      continue
    }
    set size [lsearch -exact $gate_masters $master]
    if { $size < 0 || $size == [llength $gate_masters] - 1 } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_masters [expr { $size + 1 }]]]
    incr stepped
  }
  if { $stepped == 0 } {
    break
  }
  incr gates_resized $stepped
  estimate_parasitics -placement
}
set gates_over {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [gate_sink_slew $inst] > $gate_slew_target } {
    lappend gates_over [$inst getName]
  }
}
puts "clock gates: $gates_resized size steps, [llength $gates_over] still over $gate_slew_target ps"
detailed_placement
estimate_parasitics -placement

# A new cell stands at a point and is legalized with the rest
proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

set clock_pins [dict create clk {} rclk {}]
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 } {
    dict lappend clock_pins [get_full_name $clocks] $pin
  }
}

# Centre of a box in um
proc centre { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}


# Ungated registers matched to the gated ones
# The ungated registers of a leaf cluster come a gate's delay before the
# gated registers of the same tree level. Buffers ahead of each cluster's
# ungated registers delay them, with nothing else, to their clock's mean
# at the slow corner. Two rounds: the first takes 30 ps a buffer (a
# BUFx4 driving a cluster's registers; 18 ps overshot by half on the
# trial tree of this step), the second the delay that the first measured.
proc ungated_groups { clock } {
  set groups [dict create]
  foreach pin [clock_registers $clock 0] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] $pin
  }
  return $groups
}
set ungated_buffers 0
set stage_delay 30.0
for { set round 0 } { $round < 2 } { incr round } {
  set delayed {}
  foreach clock {clk rclk} {
    set clock_mean [mean_latency [concat [clock_registers $clock 0] [clock_registers $clock 1]]]
    dict for { net_name pins } [ungated_groups $clock] {
      set before [mean_latency $pins]
      set stages [expr { int(round(($clock_mean - $before) / $stage_delay)) }]
      if { $stages < 1 } {
        continue
      }
      set xs 0.0
      set ys 0.0
      foreach pin $pins {
        lassign [centre [[[sta::sta_to_db_pin $pin] getInst] getBBox]] x y
        set xs [expr { $xs + $x }]
        set ys [expr { $ys + $y }]
      }
      set location [list [expr { $xs / [llength $pins] }] [expr { $ys / [llength $pins] }]]
      regsub -all {[^A-Za-z0-9_]} $net_name _ plain
      for { set stage 0 } { $stage < $stages } { incr stage } {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
          -buffer_name ${plain}_ungated_delay_${round}_$stage -net_name ${plain}_ungated_delayed_${round}_$stage
        incr ungated_buffers
      }
      lappend delayed [list $pins $before $stages]
    }
  }
  estimate_parasitics -placement
  set added 0.0
  set count 0
  foreach entry $delayed {
    lassign $entry pins before stages
    set added [expr { $added + ([mean_latency $pins] - $before) / $stages }]
    incr count
  }
  if { $count > 0 } {
    set stage_delay [expr { max($added / $count, 5.0) }]
  }
  puts "ungated registers, round $round: [llength $delayed] groups delayed, [format %.1f $stage_delay] ps a buffer"
}

# Gate groups matched to their clock's registers
# The builder balances the gates' tree coarsely, and a gate's registers
# came out up to 85 ps ahead of the other registers (run r08), which cost
# the gate's enable as much. Buffers ahead of such a gate's clock pin delay
# the gate and its registers to the clock's mean. Two rounds: the first
# takes 18 ps a buffer, the second the delay that the first measured.
proc iterm_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc gated_mean { gate } {
  set sum 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set sum [expr { $sum + [get_property [iterm_pin $iterm] arrival_max_rise] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}
set gate_insts {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gate_insts $inst
  }
}
set stage_delay 18.0
set gate_buffers 0
for { set round 0 } { $round < 2 } { incr round } {
  set clock_means [dict create]
  foreach clock {clk rclk} {
    dict set clock_means $clock [mean_latency [concat [clock_registers $clock 0] [clock_registers $clock 1]]]
  }
  set delayed {}
  foreach gate $gate_insts {
    set clock [get_full_name [get_property [iterm_pin [$gate findITerm CLK]] clocks]]
    set before [gated_mean $gate]
    set stages [expr { int(round(([dict get $clock_means $clock] - $before) / $stage_delay)) }]
    if { $stages < 1 } {
      continue
    }
    lassign [centre [$gate getBBox]] gate_x gate_y
    set clock_pin [iterm_pin [$gate findITerm CLK]]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
        -location [list $gate_x $gate_y] -buffer_name [$gate getName]_clock_delay_${round}_$stage \
        -net_name [$gate getName]_clock_delayed_${round}_$stage
      incr gate_buffers
    }
    lappend delayed [list $gate $before $stages]
  }
  estimate_parasitics -placement
  set added 0.0
  set count 0
  foreach entry $delayed {
    lassign $entry gate before stages
    set added [expr { $added + ([gated_mean $gate] - $before) / $stages }]
    incr count
  }
  if { $count > 0 } {
    set stage_delay [expr { max($added / $count, 5.0) }]
  }
  puts "gate groups, round $round: [llength $delayed] delayed, [format %.1f $stage_delay] ps a buffer"
}

# rclk matched to clk
# A chain of buffers at the rclk pin delays the whole rclk tree. Buffers go
# in while the gap in mean latency at the slow corner is over half a
# buffer's delay.
set clk_latency [mean_latency [dict get $clock_pins clk]]
set pin_box [[$block findBTerm rclk] getBBox]
set chain_x [expr { double([$pin_box xMax]) / $dbu + 2.0 }]
set chain_y [expr { double([$pin_box yMin]) / $dbu }]
set stage_delay 15.0
set rclk_stages 0
set gap [expr { $clk_latency - [mean_latency [dict get $clock_pins rclk]] }]
while { $gap > $stage_delay / 2 && $rclk_stages < 30 } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets rclk] \
    -location [list $chain_x $chain_y] -buffer_name rclk_delay_$rclk_stages \
    -net_name rclk_delayed
  incr rclk_stages
  estimate_parasitics -placement
  set new_gap [expr { $clk_latency - [mean_latency [dict get $clock_pins rclk]] }]
  set stage_delay [expr { max($gap - $new_gap, 5.0) }]
  set gap $new_gap
}

# SRAM clock taps
# Each SRAM is clocked about 50 ps ahead of its collar's registers: the
# macro's inputs need 50 ps of hold, and its read data leaves earlier. A
# buffer beside the clock pin is fed from the net of the ungated clk tree
# whose arrival, with the buffer, comes nearest that time; a near net wins
# over a far one at 0.3 ps/um.
set sram_lead 50.0

# The nets of the clk tree ahead of any clock gate, each with its driver
set ungated {}
set queue [list [[$block findBTerm clk] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    lappend ungated [list $net $driver]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend queue $output
      }
    }
  }
}

# The mean arrival at each collar's registers, and a buffer beside each
# SRAM's clock pin, on the pin's side of the macro
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps {}
foreach sram $srams {
  regexp {^(.*)\.u_sram\.u_macro$} [$sram getName] -> collar
  set target [expr { [collar_arrival $collar] - $sram_lead }]

  set clock_pin [$sram findITerm clk]
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set macro_box [$sram getBBox]
  if { $pin_x - [$macro_box xMin] / double($dbu) < [$macro_box xMax] / double($dbu) - $pin_x } {
    set buffer_x [expr { [$macro_box xMin] / double($dbu) - 2.0 }]
  } else {
    set buffer_x [expr { [$macro_box xMax] / double($dbu) + 1.0 }]
  }
  regsub -all {[^A-Za-z0-9]+} $collar _ label
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_[string trim $label _]]
  place_at $buffer $buffer_x $pin_y
  set tap_net [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
  dict set taps $sram [list $collar $target $buffer $buffer_x $pin_y 20.0]
}

# Two rounds: the first guesses the buffer and its wire at 20 ps, the second
# takes what the first measured
for { set round 0 } { $round < 2 } { incr round } {
  dict for { sram tap } $taps {
    lassign $tap collar target buffer buffer_x buffer_y offset
    set best ""
    set best_cost 1e9
    foreach candidate $ungated {
      lassign $candidate net driver
      lassign [centre [[$driver getInst] getBBox]] x y
      set arrival [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
      set cost [expr { abs($arrival + $offset - $target) + 0.3 * (abs($x - $buffer_x) + abs($y - $buffer_y)) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $arrival]
      }
    }
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect [lindex $best 0]
    dict set taps $sram [list $collar $target $buffer $buffer_x $buffer_y $offset [lindex $best 1]]
  }
  estimate_parasitics -placement
  dict for { sram tap } $taps {
    lassign $tap collar target buffer buffer_x buffer_y offset source_arrival
    set offset [expr { [pin_arrival $sram clk] - $source_arrival }]
    dict set taps $sram [list $collar $target $buffer $buffer_x $buffer_y $offset]
  }
}

# Tree report
# The structure that this stage built, read by the repair stage's report
set report [open $reports/cts_tree.txt w]
puts $report "clock gates                [llength [get_cells -filter {ref_name =~ ICG*} *]] (split by location at placement)"
puts $report "ungated delay buffers      $ungated_buffers"
puts $report "gate group delay buffers   $gate_buffers"
puts $report "clock gate size steps      $gates_resized, [llength $gates_over] gates over $gate_slew_target ps at their registers"
puts $report "rclk delay buffers         $rclk_stages"
close $report

write_db $flow_build/4_2_cts_tree.odb
