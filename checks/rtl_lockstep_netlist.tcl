# Yosys script (yosys -c): writes a netlist of the flow as one flat module of
# Yosys's own gates and flip-flops, for the lockstep simulation against the
# RTL (checks/rtl_lockstep.sh).
#
# Environment:
#   NETLIST   the netlist that OpenROAD wrote (write_verilog)
#   OUT       the flat netlist to write; its module is realgar_msu_netlist
#   PLATFORM  the kit's platform folder ($FLOW_HOME/platforms/asap7)
#   FAULT     optional: "spill_data_0" plants the check's fault, an inverter
#             in place of the output buffer of l2_spill_data[0]
#
# The standard cells take their functions from the kit's Liberty files at
# the typical corner, for the three threshold voltages that the flow uses.
# The clock gates' Liberty describes them by a statetable, which Yosys does
# not read, so they take tb/models/sim_clock_gate.v. The SRAM macros stay
# instances (black boxes here): the bench gives them the same models as the
# RTL. The clock trees' buffers become plain connections and their inverters
# continuous assignments, and every flip-flop is written as a non-blocking
# assignment, so each takes the value that its D had before the edge,
# however deep its clock tree.

proc fail {message} {
  puts "rtl lockstep netlist: fail: $message"
  exit 1
}

# The objects that a Yosys selection names, as a Tcl list
proc select_list {args} {
  set file $::env(OUT).select
  yosys select -write $file {*}$args
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  file delete $file
  return $names
}

foreach name {NETLIST OUT PLATFORM} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(NETLIST)]} {
  fail "$::env(NETLIST) not found"
}

set liberty_folder $::env(PLATFORM)/lib/NLDM
set libraries {}
foreach family {INVBUF SIMPLE AO OA SEQ} {
  foreach voltage {RVT LVT SLVT} {
    set found [glob -nocomplain $liberty_folder/asap7sc7p5t_${family}_${voltage}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one Liberty file for $family $voltage at TT in $liberty_folder, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}

foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys read_verilog tb/models/sim_clock_gate.v
# The macros' ports, from their Liberty files, as black boxes
foreach macro {fakeram7_64x21 fakeram7_256x32} {
  yosys read_liberty -lib $liberty_folder/$macro.lib
}

# The netlist is read from a copy. Instances without connections (the taps
# and fill cells that the flow's own netlist lists) carry no function and
# have no Liberty model, so the copy leaves them out.
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
set removed [regsub -all {\n\s*[A-Za-z_]\w*\s+\S+\s*\(\);} $text "" text]
puts "rtl lockstep netlist: $removed instances without connections left out"

# The planted fault of the check's own test: in the copy, the buffer that
# drives l2_spill_data[0] is an inverter
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  if {$::env(FAULT) ne "spill_data_0"} {
    fail "unknown fault $::env(FAULT)"
  }
  set pattern {\n(\s*)(BUF\w+)(\s+\S+\s*\([^;]*\.Y\(l2_spill_data\[0\]\)[^;]*;)}
  set found [regexp -all $pattern $text]
  if {$found != 1} {
    fail "expected one buffer driving l2_spill_data\[0\], found $found"
  }
  regexp $pattern $text whole indent cell rest
  set text [regsub $pattern $text "\n\\1INVx1_ASAP7_75t_R\\3"]
  puts "rtl lockstep netlist: fault: the $cell that drives l2_spill_data\[0\] is an INVx1_ASAP7_75t_R"
}
set netlist $::env(OUT).in.v
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
yosys read_verilog $netlist

# Every clock gate of the netlist, by its cell type
set clock_gates [select_list realgar_msu/t:ICGx*_ASAP7_75t_*]
if {[llength $clock_gates] == 0} {
  fail "no clock gate found in $::env(NETLIST)"
}
yosys chtype -set sim_clock_gate realgar_msu/t:ICGx*_ASAP7_75t_*
puts "rtl lockstep netlist: [llength $clock_gates] clock gates take the model sim_clock_gate"

# Cells the Liberty files could not describe would leave empty modules
yosys hierarchy -check -top realgar_msu
yosys proc
yosys flatten
yosys opt_clean -purge
yosys rename realgar_msu realgar_msu_netlist
set cells [select_list realgar_msu_netlist/t:*_ASAP7_75t_* realgar_msu_netlist/t:sim_clock_gate]
if {[llength $cells] != 0} {
  fail "[llength $cells] kit cells were not replaced by their functions, the first [lindex $cells 0]"
}
yosys select realgar_msu_netlist
yosys write_verilog -noattr -selected $::env(OUT)
