# Kit views and settings shared by the OpenROAD stages. Each stage reads
# the previous stage's database after this.

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_build $::env(FLOW_BUILD)
set reports $flow_build/reports
file mkdir $reports

source $platform/liberty_suppressions.tcl

# Slow corner, all three threshold flavours, and the SRAMs' only view
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeram7_64x21 fakeram7_256x32} {
  read_liberty $nldm/$ram.lib
}

source flow/view.tcl

# Signals route on M2 to M7, clocks from M4; M8 and M9 carry power only.
# The block needs its tracks first.
proc set_signal_layers { } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
