# Kit views at the slow and the fast corner for the stages after placement,
# which repair and report both in one session. CORNERS names fewer.

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set reports $flow_build/reports
file mkdir $reports

source $platform/liberty_suppressions.tcl

# SS at 0.63 V and 100 C, FF at 0.77 V and 0 C. The SRAMs have one
# typical view, which serves both corners.
set corners {slow fast}
if { [info exists ::env(CORNERS)] } {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set corner_code [dict create slow SS fast FF]
set nldm $platform/lib/NLDM
foreach corner $corners {
  set code [dict get $corner_code $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $nldm/asap7sc7p5t_$file
    }
  }
  foreach ram {fakeram7_64x21 fakeram7_256x32} {
    read_liberty -corner $corner $nldm/$ram.lib
  }
}

source flow/view.tcl

# Clock wires run on M5 (19 ohm/um), where the platform's estimate takes
# 51 ohm/um
proc set_clock_wire_rc { } {
  set_wire_rc -clock -layer M5
}

# Signals on M2 to M7, clocks from M4; M8 and M9 carry power only
proc set_signal_layers { } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
