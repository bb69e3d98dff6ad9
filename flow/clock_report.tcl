# Clock arrivals for the clock tree stages: the registers of a clock, gated
# or not, and figures of the arrivals at a set of clock pins

# Mean arrival at the slow corner over clock pins
proc mean_latency { clock_pins } {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $clock_pins] }]
}

# Registers of each clock, gated and ungated
proc clock_registers { clock gated } {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_full_name $clocks] != $clock } {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set behind_gate [expr { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] }]
    if { $behind_gate == $gated } {
      lappend pins $pin
    }
  }
  return $pins
}

# Sinks, earliest, mean and latest arrival and spread of a set of pins
proc arrival_figures { pins property } {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [format "%5d %7.1f %7.1f %7.1f %7.1f" [llength $values] [lindex $values 0] \
    [expr { $sum / [llength $values] }] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}

# Arrival at the slow corner at a pin of an instance
proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Mean clock arrival at the slow corner over a collar's registers
proc collar_arrival { collar } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "$collar." [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]] } {
      set sum [expr { $sum + [pin_arrival $inst CLK] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# Worst slew at the clock pins of a clock (registers, clock gates and SRAMs)
# in the loaded corner, with the pin and the number of pins over a limit
proc clock_pin_slew { clock limit } {
  set pins [get_pins -of_objects [all_registers] -filter "is_clock == 1"]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7*" *] -filter "lib_pin_name == clk"]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin $pins {
    if { [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0 } {
      continue
    }
    incr count
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $count == 0 } {
    error "clock report: no clock pin of $clock"
  }
  return [format "%-4s %5d clock pins, worst slew %6.1f ps at %s, %d over %.0f ps" \
    $clock $count $worst $worst_pin $over $limit]
}
