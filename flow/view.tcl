# The flow's own timing view and the stage databases, shared by setup.tcl
# (slow corner only) and corners.tcl (slow and fast).
#
# Sign-off times three modes, each with case analysis on scan_en, scan_mode
# and the BIST select flops in the SRAM collars. The flow repairs all three
# in one view: the func constraints with scan_en and the BIST select flops
# left free, so that the shift paths (scan inputs) and the BIST paths (the
# March sequencer's bus into the SRAMs) are timed and repaired beside the
# functional ones, at the functional clock. scan_mode stays held low for
# timing: set high, it bypasses the reset synchronizers, and the reset port
# would then reach every register as data within one clk.

# Output pins of the BIST select flops at the collar end of the BIST bus,
# found as the mode constraints find them
proc bist_select_pins { } {
  set flops [get_cells -hierarchical -filter "full_name =~ *_bank*" *bist_select_q*]
  if { [llength $flops] == 0 } {
    error "view: no bist_select_q flop in the collars"
  }
  return [get_pins -of_objects $flops -filter "direction == output"]
}

# The paths of every mode, timed together
proc free_mode_pins { } {
  unset_case_analysis [get_ports scan_en]
  foreach pin [bist_select_pins] {
    unset_case_analysis $pin
  }
}

# A stage's database with the constraints of one mode, or without a mode
# the flow's own view above
proc read_stage_db { name { sdc "" } } {
  read_db $::flow_build/$name.odb
  if { $sdc == "" } {
    read_sdc $::env(FUNC_SDC)
    free_mode_pins
  } else {
    read_sdc $sdc
  }
  source $::platform/setRC.tcl

  # The platform's restrictions, and DFFHQx4, which has no scan twin.
  # Clock gates are placed by synthesis only.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Slew, capacitance and fanout repair on every net that sign-off judges.
# repair_design leaves nets that case analysis holds constant (on run r12
# the unbuffered scan_mode net reached 1.33 ns at 25 pins), while sign-off
# judges them in every mode. scan_mode is freed for the repair only.
proc repair_design_all_nets { } {
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]
}

# Port buffers for every input and output, scan_mode included, which
# buffer_ports skips while case analysis holds it
proc buffer_all_ports { } {
  unset_case_analysis [get_ports scan_mode]
  buffer_ports -inputs -outputs
  set_case_analysis 0 [get_ports scan_mode]
}

# Pins over their slew, capacitance or fanout limit in any corner, with
# scan_mode free as in the repair
proc design_rule_violations { } {
  unset_case_analysis [get_ports scan_mode]
  set count [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] }]
  set_case_analysis 0 [get_ports scan_mode]
  return $count
}

# Clock gates before the trees
# With ideal clocks a clock gate is clocked with its registers, but after
# the trees it is clocked its own delay ahead of them: on trial g01's
# trunk 48 ps at the slow corner (the gates at 313.6 ps, their registers
# at 362.0 ps, on the mean), which the gate's enable loses. Before the
# trees, every register's clock pin gets no ideal latency and every gate's
# clock pin that lead, early, so that the gating checks read at placement
# what they will meet after the trees.
set clock_gate_lead 48
proc model_clock_gate_lead { } {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if { [llength $gates] == 0 } {
    error "view: no clock gate to give its lead"
  }
  set_clock_latency 0 [all_registers -clock_pins]
  set_clock_latency [expr { -$::clock_gate_lead }] [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
}
