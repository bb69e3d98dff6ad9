# Scan shift check: traces every chain of a database from scan_out back to
# scan_in through the SI pins, compares the chains with the scan stage's
# reports, writes the netlist and shifts a pattern through every chain in
# Icarus Verilog with the kit's cell models.
# Usage: ODB=build/flow/6_final.odb openroad -no_init -exit -threads 2 checks/scan_flush.tcl
#   optional: WORK (default build/scan_flush/<database name>), FLOW_BUILD (build/flow),
#   SCAN_REPORT and SCAN_ORDER (the scan stage's files in FLOW_BUILD; empty to skip),
#   PATTERN_LENGTH (bits, default 64), SIMULATION_TIMEOUT (seconds, default 1800)

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}
set odb_file [setting ODB build/flow/6_final.odb]
set flow_build [setting FLOW_BUILD build/flow]
set work [setting WORK build/scan_flush/[file rootname [file tail $odb_file]]]
set scan_report [setting SCAN_REPORT $flow_build/reports/scan.txt]
set scan_order [setting SCAN_ORDER $flow_build/scan_chains.txt]
set pattern_length [setting PATTERN_LENGTH 64]
set simulation_timeout [setting SIMULATION_TIMEOUT 1800]
set chain_count 16

set problems {}
proc problem { text } {
  global problems
  lappend problems $text
  puts "scan flush: fail: $text"
}
proc finish {} {
  global problems
  set count [llength $problems]
  if { $count > 0 } {
    puts "scan flush: FAIL, $count [expr { $count == 1 ? "problem" : "problems" }]"
    exit 1
  }
  puts "scan flush: PASS"
  exit 0
}
proc stopwatch {} {
  return [clock milliseconds]
}
proc seconds_since { start } {
  return [format %.1f [expr { ([clock milliseconds] - $start) / 1000.0 }]]
}

if { ![file exists $odb_file] } {
  problem "no database $odb_file"
  finish
}
if { ![info exists ::env(FLOW_HOME)] } {
  problem "FLOW_HOME is not set, so there are no cell models"
  finish
}
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
file mkdir $work
puts "scan flush: database $odb_file, work folder $work"
set start [stopwatch]
read_db $odb_file
set block [ord::get_db_block]

# Chain tracing
# From scan_out[i] back through buffers, inverters and lockup latches to a
# flop's QN, on through its SI, until an input port. The result is a dict:
# flops from scan_in on, lockup latches with the position of the flop
# after them, inversion, the input port reached and an error, if any.
proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 } {
    return "NULL"
  }
  return [lindex $inputs 0]
}

proc trace_chain { block chain } {
  set result [dict create flops {} latches {} inversion 0 start "" error ""]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" } {
    dict set result error "no port scan_out\[$chain\]"
    return $result
  }
  set net [$port getNet]
  set flops {}
  set latches {}
  set inversion 0
  set visited {}
  while { 1 } {
    if { $net == "NULL" } {
      dict set result error "unconnected pin after [llength $flops] flops from the end"
      return $result
    }
    set input_ports {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend input_ports [$bterm getName]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
    if { [llength $input_ports] + [llength $drivers] != 1 } {
      dict set result error "net [$net getName] has [llength $input_ports] input ports and [llength $drivers] driving pins"
      return $result
    }
    if { [llength $input_ports] == 1 } {
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [dict exists $visited $inst] } {
      dict set result error "the chain loops through [$inst getName]"
      return $result
    }
    dict set visited $inst 1
    set scan_input [$inst findITerm SI]
    if { $scan_input != "NULL" } {
      set flops [linsert $flops 0 [$inst getName]]
      if { [[$driver getMTerm] getName] == "QN" } {
        set inversion [expr { !$inversion }]
      }
      set net [$scan_input getNet]
    } elseif { [regexp {^DLLx} $master_name] } {
      lappend latches [list [$inst getName] [llength $flops]]
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] && [single_input $inst] != "NULL" } {
      set net [[single_input $inst] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master_name] && [single_input $inst] != "NULL" } {
      set inversion [expr { !$inversion }]
      set net [[single_input $inst] getNet]
    } else {
      dict set result error "the chain passes through [$inst getName] ($master_name),\
        neither a scan flop, a lockup latch, a buffer nor an inverter"
      return $result
    }
  }

  # Latch positions counted from scan_in
  set positioned {}
  foreach latch $latches {
    lassign $latch name flops_after
    lappend positioned [list [expr { [llength $flops] - $flops_after }] $name]
  }
  dict set result flops $flops
  dict set result latches [lsort -integer -index 0 $positioned]
  dict set result inversion $inversion
  dict set result start [lindex $input_ports 0]
  return $result
}

set port_count 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]] } {
    incr port_count
  }
}
if { $port_count != 2 * $chain_count } {
  problem "$port_count scan_in and scan_out pins, [expr { 2 * $chain_count }] expected"
}

set chains {}
set traced_ok 1
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set trace [trace_chain $block $chain]
  if { [dict get $trace error] eq "" && [dict get $trace start] ne "scan_in\[$chain\]" } {
    dict set trace error "scan_out\[$chain\] traces back to [dict get $trace start]"
  }
  if { [dict get $trace error] ne "" } {
    problem "chain $chain: [dict get $trace error]"
    set traced_ok 0
  }
  lappend chains $trace
}

# Every scan flop in exactly one chain, every other flop a reset
# synchronizer's
set on_chain {}
foreach trace $chains {
  foreach flop [dict get $trace flops] {
    dict incr on_chain $flop
  }
}
set scan_flops 0
set off_chain {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] != "NULL" } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend off_chain [$inst getName]
    }
  } elseif { [regexp {^DFF} [$master getName]] } {
    incr plain_flops
    if { ![regexp {^u_(core|register)_reset\.} [$inst getName]] } {
      problem "plain flop [$inst getName] ([$master getName]) outside the reset synchronizers"
    }
  }
}
if { [llength $off_chain] > 0 && $traced_ok } {
  problem "[llength $off_chain] of $scan_flops scan flops on no chain, such as [lrange $off_chain 0 2]"
}
dict for { flop count } $on_chain {
  if { $count > 1 } {
    problem "$flop on $count chains"
  }
}
set lengths {}
foreach trace $chains {
  lappend lengths [llength [dict get $trace flops]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $traced_ok && $longest - $shortest > 1 } {
  problem "chain lengths from $shortest to $longest flops, not within one flop"
}
puts "scan flush: [dict size $on_chain] of $scan_flops scan flops traced in $chain_count chains\
  of $shortest to $longest flops, $plain_flops plain flops, in [seconds_since $start] s"

# Cross-check with the scan stage's report
# Its lines: totals, one line per chain (length, first and last flop), and
# one per lockup latch (chain, position, latch, from, to).
if { $scan_report eq "" } {
  puts "scan flush: no comparison with a chain report (SCAN_REPORT is empty)"
} elseif { ![file exists $scan_report] } {
  problem "no chain report $scan_report (SCAN_REPORT= to go without)"
} else {
  set report_chains {}
  set report_latches {}
  set report_total -1
  set handle [open $scan_report]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^scan flops\s+([0-9]+) in ([0-9]+) chains$} $line -> total count] } {
      set report_total $total
    } elseif { [regexp {^\s*([0-9]+)\s+([0-9]+)\s+(\S+), (\S+) \(} $line -> chain length first last] } {
      dict set report_chains $chain [list $length $first $last]
    } elseif { [regexp {^\s+([0-9]+) ([0-9]+) (\S+) \S+ \S+$} $line -> chain position latch] } {
      dict lappend report_latches $chain [list $position $latch]
    } elseif { ![regexp {^(clock gates on scan_en\s+[0-9]+|chain\s+length\s+first, last flop|lockup latches \(.*\)|)$} $line] } {
      problem "unparsed line in $scan_report: $line"
    }
  }
  close $handle
  if { $report_total != $scan_flops } {
    problem "$scan_report counts $report_total scan flops, the database has $scan_flops"
  }
  if { [dict size $report_chains] != $chain_count } {
    problem "$scan_report lists [dict size $report_chains] chains"
  }
  set chain 0
  foreach trace $chains {
    set flops [dict get $trace flops]
    if { [dict exists $report_chains $chain] } {
      lassign [dict get $report_chains $chain] length first last
      if { $length != [llength $flops] || $first ne [lindex $flops 0] || $last ne [lindex $flops end] } {
        problem "chain $chain: traced [llength $flops] flops from [lindex $flops 0] to [lindex $flops end],\
          $scan_report has $length from $first to $last"
      }
    }
    set listed {}
    if { [dict exists $report_latches $chain] } {
      set listed [dict get $report_latches $chain]
    }
    if { $listed ne [dict get $trace latches] } {
      problem "chain $chain: traced lockup latches {[dict get $trace latches]}, $scan_report has {$listed}"
    }
    incr chain
  }
  puts "scan flush: chains compared with $scan_report"
}

# Cross-check with the scan stage's chain order, "chain position instance"
if { $scan_order eq "" } {
  puts "scan flush: no comparison with a chain order (SCAN_ORDER is empty)"
} elseif { ![file exists $scan_order] } {
  problem "no chain order $scan_order (SCAN_ORDER= to go without)"
} else {
  set order {}
  set handle [open $scan_order]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> chain position name] } {
      dict set order $chain $position $name
    } elseif { $line ne "" } {
      problem "unparsed line in $scan_order: $line"
    }
  }
  close $handle
  set chain 0
  foreach trace $chains {
    set flops [dict get $trace flops]
    set listed {}
    if { [dict exists $order $chain] } {
      set listed [dict get $order $chain]
    }
    set position 0
    foreach flop $flops {
      if { ![dict exists $listed $position] || [dict get $listed $position] ne $flop } {
        set expected [expr { [dict exists $listed $position] ? [dict get $listed $position] : "nothing" }]
        problem "chain $chain position $position: traced $flop, $scan_order has $expected"
        break
      }
      incr position
    }
    if { $position == [llength $flops] && [dict size $listed] != [llength $flops] } {
      problem "chain $chain: traced [llength $flops] flops, $scan_order has [dict size $listed]"
    }
    incr chain
  }
  puts "scan flush: chain order compared with $scan_order"
}

if { !$traced_ok } {
  puts "scan flush: no simulation, since not every chain traces back to its own scan_in"
  finish
}

# Chain file for the bench: chain, length, inversion
set handle [open $work/chains.txt w]
set chain 0
foreach trace $chains {
  puts $handle "$chain [llength [dict get $trace flops]] [dict get $trace inversion]"
  incr chain
}
close $handle

# Netlist
# The kit has simulation models of the RVT cells only. The LVT and SLVT
# cells have the same functions, so the copy for simulation names RVT cells.
set start [stopwatch]
write_verilog $work/netlist_layout.v
set handle [open $work/netlist_layout.v]
set netlist [read $handle]
close $handle
set renamed [regsub -all -line {^( \S+)_ASAP7_75t_(?:L|SL) } $netlist {\1_ASAP7_75t_R } netlist]
set handle [open $work/netlist.v w]
puts -nonewline $handle $netlist
close $handle
unset netlist
puts "scan flush: netlist written, $renamed LVT and SLVT cells named RVT, in [seconds_since $start] s"

# Sequential cell models
# Flops and latches get a clock-to-output delay of 10 ps. The clock trees
# have no delay in this simulation, so without it a flop behind more clock
# buffers could take the data that its neighbour launched on the same edge.
set sequential_files [glob -nocomplain $models/asap7sc7p5t_SEQ_RVT_TT_*.v]
if { [llength $sequential_files] != 1 } {
  problem "[llength $sequential_files] sequential model files in $models, one expected"
  finish
}
set handle [open [lindex $sequential_files 0]]
set sequential [read $handle]
close $handle
set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $sequential {\1buf #0.01 (\2, \3);} sequential]
if { $delayed == 0 || [regexp -line {^\s*buf \(QN?,} $sequential] } {
  problem "the outputs of [lindex $sequential_files 0] are no longer as expected, so they get no delay"
  finish
}
set handle [open $work/cells_sequential.v w]
puts -nonewline $handle $sequential
close $handle

# Compilation
set model_files [lsort [glob -nocomplain $models/asap7sc7p5t_*_RVT_TT_*.v]]
set model_files [lsearch -all -inline -not $model_files [lindex $sequential_files 0]]
lappend model_files $models/empty.v $work/cells_sequential.v
set sources [concat $root/tb/scan_flush_tb.sv $root/tb/models/fakeram7_64x21.v $root/tb/models/fakeram7_256x32.v \
  $model_files $work/netlist.v]
set start [stopwatch]
if { [catch { exec iverilog -g2012 -s scan_flush_tb -o $work/flush.vvp {*}$sources >& $work/compile.log } message] } {
  problem "compilation failed ($message), see $work/compile.log"
  finish
}
puts "scan flush: compiled in [seconds_since $start] s"

# Simulation
set start [stopwatch]
if { [catch { exec timeout $simulation_timeout vvp -n $work/flush.vvp \
    +chains=$work/chains.txt +pattern_length=$pattern_length >& $work/simulation.log } message] } {
  # timeout exits with 124 when the time is up
  if { [lindex $::errorCode 0] == "CHILDSTATUS" && [lindex $::errorCode 2] == 124 } {
    problem "the simulation took more than $simulation_timeout s, see $work/simulation.log"
  } else {
    problem "the simulation failed ($message), see $work/simulation.log"
  }
}
puts "scan flush: simulated in [seconds_since $start] s"

# Bench results, one line per chain
set results {}
set done 0
set handle [open $work/simulation.log]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^scan_flush_tb: chain ([0-9]+) length ([0-9]+) inversion ([01]) compared ([0-9]+) mismatches ([0-9]+) unknowns ([0-9]+) first_failing_shift (-?[0-9]+)$} \
          $line -> chain length inversion compared mismatches unknowns first_failing] } {
    dict set results $chain [list $length $inversion $compared $mismatches $unknowns $first_failing]
  } elseif { [regexp {^scan_flush_tb: done after [0-9]+ edges$} $line] } {
    set done 1
  } elseif { $line ne "" && ![regexp {: \$finish called at [0-9]+ } $line] } {
    problem "simulation: $line"
  }
}
close $handle
if { !$done } {
  problem "the simulation did not finish, see $work/simulation.log"
}

set chain 0
foreach trace $chains {
  set length [llength [dict get $trace flops]]
  set inversion [dict get $trace inversion]
  set latch_count [llength [dict get $trace latches]]
  set description [format "chain %2d: %4d flops, %d lockup latches, %s" $chain $length $latch_count \
    [expr { $inversion ? "inverting" : "non-inverting" }]]
  if { ![dict exists $results $chain] } {
    puts "$description, no result"
    if { $done } {
      problem "chain $chain: no result from the simulation"
    }
  } else {
    lassign [dict get $results $chain] simulated_length simulated_inversion compared mismatches unknowns first_failing
    puts "$description, $compared bits shifted through, $mismatches wrong, $unknowns unknown"
    if { $simulated_length != $length || $simulated_inversion != $inversion } {
      problem "chain $chain: the bench shifted $simulated_length flops, inversion $simulated_inversion"
    }
    if { $compared != $pattern_length } {
      problem "chain $chain: $compared bits compared, $pattern_length expected"
    }
    if { $mismatches > 0 || $unknowns > 0 } {
      problem "chain $chain: $mismatches wrong and $unknowns unknown bits at scan_out\[$chain\],\
        the first at shift $first_failing of the pattern"
    }
  }
  incr chain
}

finish
