# Static IR drop estimate of VDD and VSS on a placed or later database. A
# design estimator for comparing grids, not a sign-off check: sign-off's
# ir check (signoff help layout) judges the final layout with its own power
# run.
#
# Power: OpenSTA at the typical corner (the kit's TT views, as sign-off's
# power check uses the typical corner) with the func constraints, wires
# from the placement estimate, and every net toggling at IR_ACTIVITY per
# clock cycle (default 0.1, duty 0.5) while the clocks run at their SDC
# periods; or, with IR_POWER, the per-instance file of a sign-off power run.
# Each SRAM instance then gets its power.macro_mw figure from the limits
# file added, as sign-off adds it. analyze_power_grid puts each
# instance's current on a node at its supply pins' mean position on M1,
# joined by 1 mOhm links to the centre of every supply pin shape (for an
# SRAM, every M4 bar), so a macro's current enters the grid spread over all
# of its bars.
#
# Resistance: the kit's setRC.tcl for M1 to M7 and the vias; M8 and M9,
# which it leaves out (analyze_power_grid then stops with PSM-0021), from
# the kit's extraction rules (rcx_patterns.rules, the resistance at the
# layer's minimum width).
#
# Sources: the points of the bumps file (default the sign-off's), each a
# square of the M9 strap's width centred on the point, at 0.7 V for VDD
# and 0 V for VSS.
#
# Usage: openroad -no_init -exit flow/ir_estimate.tcl
#   env IR_DB        database (required)
#   env IR_BUMPS     bumps file, default signoff/realgar_msu.bumps.toml
#   env IR_LIMITS    limits file with [power.macro_mw], default
#                    signoff/realgar_msu.limits.toml
#   env IR_ACTIVITY  default toggle rate per clock cycle, default 0.1
#   env IR_POWER     per-instance power file (tab-separated, a header naming
#                    the instance column and a total power column in W, mW
#                    or uW), instead of the activity
#   env IR_MACRO_MW  1 (default) adds power.macro_mw; 0 leaves it out
#   env IR_OUT       folder for the voltage files and summary, default
#                    build/ir/estimate
#   env IR_LABEL     name of the run in the summary, default the database
#   env IR_EM        1 also writes each rail's segment currents (large)
#   env IR_IDEAL     layers (metal or via) whose resistance is taken a
#                    thousand times lower, to see what share of the drop
#                    they cause; for budgets only

proc stop { text } {
  puts "ir_estimate: FAIL: $text"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

if { ![info exists ::env(IR_DB)] } {
  stop "env IR_DB is not set"
}
set db_file $::env(IR_DB)
set bumps_file [env_or IR_BUMPS signoff/realgar_msu.bumps.toml]
set limits_file [env_or IR_LIMITS signoff/realgar_msu.limits.toml]
set activity [env_or IR_ACTIVITY 0.1]
set power_file [env_or IR_POWER ""]
set macro_adders [env_or IR_MACRO_MW 1]
set out_dir [env_or IR_OUT build/ir/estimate]
set label [env_or IR_LABEL $db_file]
set write_em [env_or IR_EM 0]
set supply_v 0.7
set rails {VDD VSS}

foreach file [list $db_file $bumps_file $limits_file] {
  if { ![file exists $file] } {
    stop "no file $file"
  }
}
if { $power_file ne "" && ![file exists $power_file] } {
  stop "no power file $power_file"
}
if { ![string is double -strict $activity] || $activity <= 0 || $activity > 2 } {
  stop "IR_ACTIVITY must be a toggle rate above 0 and at most 2, not $activity"
}
file mkdir $out_dir

# Views: standard cells first, so that the constraints take their time
# unit (ps); the SRAMs' views are in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$file
  }
}
foreach ram {fakeram7_64x21 fakeram7_256x32} {
  read_liberty $nldm/$ram.lib
}
read_db $db_file
read_sdc [env_or FUNC_SDC constraints/func.sdc]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Layer resistances
source $platform/setRC.tcl
proc rcx_resistance { rules level } {
  set stream [open $rules]
  set found ""
  set state 0
  while { [gets $stream line] >= 0 } {
    if { $state == 0 && [regexp "^Metal $level RESOVER 0\$" $line] } {
      set state 1
    } elseif { $state == 1 && [regexp {^DIST count [0-9]+ width ([0-9.]+)$} $line] } {
      set state 2
    } elseif { $state == 2 } {
      if { [llength $line] == 4 && [string is double -strict [lindex $line 3]] } {
        set found [lindex $line 3]
      }
      break
    }
  }
  close $stream
  if { $found eq "" || $found <= 0 } {
    stop "no resistance for metal $level in $rules"
  }
  return $found
}
set layer_resistance [dict create]
foreach {layer level} {M8 8 M9 9} {
  set r [rcx_resistance $platform/rcx_patterns.rules $level]
  set_layer_rc -layer $layer -resistance $r
  dict set layer_resistance $layer $r
  puts [format "ir_estimate: %s %.4g kOhm/um at minimum width (rcx_patterns.rules)" $layer $r]
}

# Layers taken as nearly ideal: the resistances of setRC.tcl and the two
# above, a thousand times lower
set ideal_layers [env_or IR_IDEAL ""]
if { $ideal_layers ne "" } {
  set stream [open $platform/setRC.tcl]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^set_layer_rc -(layer|via) (\S+) .*-resistance (\S+)} $line -> - layer r] } {
      dict set layer_resistance $layer $r
    }
  }
  close $stream
  foreach layer $ideal_layers {
    if { ![dict exists $layer_resistance $layer] } {
      stop "IR_IDEAL: no resistance known for $layer"
    }
    set r [expr { [dict get $layer_resistance $layer] * 1e-3 }]
    if { [string match V* $layer] } {
      set_layer_rc -via $layer -resistance $r
    } else {
      set_layer_rc -layer $layer -resistance $r
    }
    puts "ir_estimate: $layer taken as ideal (resistance / 1000), for a budget only"
  }
}

# Power from OpenSTA
set placed_parasitics [expr { [catch { estimate_parasitics -placement } message] == 0 }]
if { !$placed_parasitics } {
  puts "ir_estimate: no placement estimate of the wires ($message); pin loads only"
}
set_power_activity -global -activity $activity -duty 0.5
set scene [sta::cmd_scene]

# Total power in W of an instance as OpenSTA has it
proc sta_power { inst } {
  return [lindex [sta::instance_power $inst $::scene] 3]
}

# The per-instance file replaces OpenSTA's figure: analyze_power_grid adds
# a set_pdnsim_inst_power figure to OpenSTA's, so each instance gets the
# difference.
set user_power [dict create]
if { $power_file ne "" } {
  set stream [open $power_file]
  set header ""
  set line_number 0
  set name_col -1
  set power_col -1
  set scale 0
  set rows 0
  while { [gets $stream line] >= 0 } {
    incr line_number
    if { [string trim $line] eq "" || [string match "#*" $line] } {
      continue
    }
    set fields [split $line "\t"]
    if { $header eq "" } {
      set header $fields
      set index 0
      foreach column $fields {
        set column [string tolower [string trim $column]]
        if { $column in {instance inst name} } {
          set name_col $index
        } elseif { [regexp {^(total|total_power|power)(_(w|mw|uw))?$} $column -> - - unit] } {
          set power_col $index
          set scale [dict get {"" 1.0 w 1.0 mw 1e-3 uw 1e-6} $unit]
        }
        incr index
      }
      if { $name_col < 0 || $power_col < 0 } {
        stop "$power_file line $line_number: no instance column and total power column in the header: $line"
      }
      continue
    }
    if { [llength $fields] != [llength $header] } {
      stop "$power_file line $line_number: [llength $fields] fields, the header has [llength $header]"
    }
    set name [lindex $fields $name_col]
    set value [lindex $fields $power_col]
    if { ![string is double -strict $value] || $value < 0 } {
      stop "$power_file line $line_number: power '$value' is not a number"
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      # The database escapes the brackets of bus names
      set escaped [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
      set inst [$block findInst $escaped]
      if { $inst eq "NULL" } {
        stop "$power_file line $line_number: no instance $name in $db_file"
      }
      set name $escaped
    }
    dict set user_power $name [expr { $value * $scale }]
    incr rows
  }
  close $stream
  if { $rows == 0 } {
    stop "$power_file has no instance rows"
  }
  puts "ir_estimate: $rows instance powers from $power_file"
}

# power.macro_mw of the limits file: masters and mW
proc macro_mw_table { file } {
  set stream [open $file]
  set table [dict create]
  set inside 0
  while { [gets $stream line] >= 0 } {
    set line [string trim [regsub {#.*$} $line ""]]
    if { $line eq "" } {
      continue
    }
    if { [string match {\[*} $line] } {
      set inside [expr { $line eq {[power.macro_mw]} }]
      continue
    }
    if { $inside } {
      if { ![regexp {^([A-Za-z0-9_]+)\s*=\s*([0-9.]+)$} $line -> master mw] } {
        stop "$file: line not parsed in \[power.macro_mw\]: $line"
      }
      dict set table $master $mw
    }
  }
  close $stream
  return $table
}
set macro_mw [dict create]
if { $macro_adders } {
  set macro_mw [macro_mw_table $limits_file]
  if { [dict size $macro_mw] == 0 } {
    stop "$limits_file has no \[power.macro_mw\] entries"
  }
}

# Instance powers: the figure each instance draws in this estimate
set cell_power 0.0
set macro_power 0.0
set adder_power 0.0
set placed 0
set unplaced 0
set macro_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  incr placed
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if { $sta_inst eq "NULL" || $sta_inst eq "" } {
    continue
  }
  set power [sta_power $sta_inst]
  set delta 0.0
  if { [dict exists $user_power $name] } {
    set wanted [dict get $user_power $name]
    set delta [expr { $wanted - $power }]
    set power $wanted
  }
  set master_name [$master getName]
  if { [$master isBlock] } {
    dict incr macro_count $master_name
    set macro_power [expr { $macro_power + $power }]
    if { [dict exists $macro_mw $master_name] } {
      set added [expr { [dict get $macro_mw $master_name] * 1e-3 }]
      set delta [expr { $delta + $added }]
      set adder_power [expr { $adder_power + $added }]
    }
  } else {
    set cell_power [expr { $cell_power + $power }]
  }
  if { $delta != 0.0 } {
    set_pdnsim_inst_power -inst $name -power $delta
  }
}
if { $unplaced > 0 } {
  puts "ir_estimate: $unplaced instances are not placed and draw nothing here"
}
if { $placed == 0 } {
  stop "no placed instance in $db_file"
}
set total_power [expr { $cell_power + $macro_power + $adder_power }]
puts [format "ir_estimate: power %.2f mW: standard cells %.2f, SRAMs %.2f (%s) plus power.macro_mw %.2f" \
  [expr { $total_power * 1e3 }] [expr { $cell_power * 1e3 }] [expr { $macro_power * 1e3 }] \
  [join [lmap {m n} $macro_count { string cat "$n $m" }] ", "] [expr { $adder_power * 1e3 }]]
puts [format "ir_estimate: current per rail %.1f mA at %.2f V" [expr { $total_power / $supply_v * 1e3 }] $supply_v]

# Sources: the bumps file's points, strictly parsed as checks/ir_sources.tcl
# parses them
set number {-?[0-9]+(?:\.[0-9]+)?}
set entry_pattern "^\\\[\"(\[A-Za-z0-9_\]+)\", ($number), ($number)\\\],\$"
set sources [dict create]
set state outside
set line_number 0
set stream [open $bumps_file]
while { [gets $stream line] >= 0 } {
  incr line_number
  set line [string trim $line]
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  if { $state eq "outside" && $line eq "\[power.sources\]" } {
    set state table
  } elseif { $state eq "table" && [regexp {^([A-Za-z0-9_]+) = \[$} $line -> rail] } {
    set state array
  } elseif { $state eq "array" && [regexp $entry_pattern $line -> layer x y] } {
    dict lappend sources $rail [list $layer $x $y]
  } elseif { $state eq "array" && $line eq "\]" } {
    set state table
  } else {
    stop "$bumps_file line $line_number not parsed: $line"
  }
}
close $stream
if { $state ne "table" } {
  stop "$bumps_file: no complete \[power.sources\] table"
}

# Width of the strap of a net on a layer under a point, or "" if none
proc strap_width_at { net layer_name x y } {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name } {
        continue
      }
      if { $x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax] } {
        return [expr { min([$sbox getDX], [$sbox getDY]) }]
      }
    }
  }
  return ""
}

foreach rail $rails {
  if { ![dict exists $sources $rail] } {
    stop "$bumps_file has no sources for $rail"
  }
  set net [$block findNet $rail]
  if { $net eq "NULL" } {
    stop "no net $rail in $db_file"
  }
  set voltage [expr { [$net getSigType] eq "GROUND" ? 0.0 : $supply_v }]
  set vsrc_file $out_dir/$rail.vsrc
  set stream [open $vsrc_file w]
  foreach source [dict get $sources $rail] {
    lassign $source layer x_um y_um
    set x [expr { round($x_um * $dbu) }]
    set y [expr { round($y_um * $dbu) }]
    set width [strap_width_at $net $layer $x $y]
    if { $width eq "" } {
      close $stream
      stop "$rail source at $x_um, $y_um um lies on no $layer wire of $rail in $db_file; make the bumps file for this grid"
    }
    puts $stream [format "%.4f, %.4f, %.4f, %.2f" $x_um $y_um [expr { $width / double($dbu) }] $voltage]
  }
  close $stream
  dict set vsrc_files $rail $vsrc_file
  puts "ir_estimate: $rail: [llength [dict get $sources $rail]] source points from $bumps_file"
}

# Analysis, rail by rail; the voltage file holds each instance's pin node
set summary {}
foreach rail $rails {
  set net [$block findNet $rail]
  set ground [expr { [$net getSigType] eq "GROUND" }]
  set voltage_file $out_dir/$rail.voltage.csv
  set arguments [list -net $rail -vsrc [dict get $vsrc_files $rail] -voltage_file $voltage_file]
  if { $write_em } {
    lappend arguments -enable_em -em_outfile $out_dir/$rail.current.csv
  }
  utl::teeStringBegin
  analyze_power_grid {*}$arguments
  set report [utl::teeStringEnd]
  if { ![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $report -> node_drop] } {
    stop "analyze_power_grid printed no worst drop for $rail"
  }
  if { ![regexp {Total power\s*:\s*([-0-9.eE+]+)\s*W} $report -> psm_power] } {
    stop "analyze_power_grid printed no total power for $rail"
  }

  # Worst pin node: of all instances, of the standard cells, and of each
  # macro master
  set stream [open $voltage_file]
  gets $stream header
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    stop "$voltage_file: unknown header $header"
  }
  set worst [dict create]
  set pins 0
  while { [gets $stream line] >= 0 } {
    # Instance names may hold commas only as escaped characters; the last
    # five fields are fixed
    set fields [split $line ,]
    if { [llength $fields] < 6 } {
      stop "$voltage_file: line not parsed: $line"
    }
    set tail [lrange $fields end-4 end]
    set inst_name [join [lrange $fields 0 end-5] ,]
    lassign $tail terminal layer x y v
    if { ![string is double -strict $v] } {
      stop "$voltage_file: line not parsed: $line"
    }
    incr pins
    set drop [expr { $ground ? $v : $supply_v - $v }]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      stop "$voltage_file: no instance $inst_name"
    }
    set master [$inst getMaster]
    set group [expr { [$master isBlock] ? [$master getName] : "standard cells" }]
    foreach key [list all $group] {
      if { ![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $drop $inst_name $layer $x $y]
      }
    }
  }
  close $stream
  if { $pins == 0 } {
    stop "$voltage_file has no pin"
  }
  lassign [dict get $worst all] drop inst_name layer x y
  set line [format "%s: worst node %.1f mV (%.2f%%), worst pin %.1f mV (%.2f%%) at %s, %s (%.2f, %.2f) um" \
    $rail [expr { $node_drop * 1e3 }] [expr { 100 * $node_drop / $supply_v }] \
    [expr { $drop * 1e3 }] [expr { 100 * $drop / $supply_v }] $inst_name $layer $x $y]
  lappend summary $line
  dict for {group item} $worst {
    if { $group eq "all" } {
      continue
    }
    lassign $item drop inst_name layer x y
    lappend summary [format "  %-16s worst %.1f mV (%.2f%%) at %s (%.2f, %.2f) um" \
      $group [expr { $drop * 1e3 }] [expr { 100 * $drop / $supply_v }] $inst_name $x $y]
  }
}

set stream [open $out_dir/summary.txt w]
puts $stream "IR estimate (flow/ir_estimate.tcl; an estimate, not sign-off) of $label"
puts $stream "database $db_file, sources $bumps_file"
puts $stream [format "power %.2f mW (standard cells %.2f at activity %s, SRAMs %.2f, power.macro_mw %.2f), %.1f mA per rail" \
  [expr { $total_power * 1e3 }] [expr { $cell_power * 1e3 }] [expr { $power_file eq "" ? $activity : "from $power_file" }] \
  [expr { $macro_power * 1e3 }] [expr { $adder_power * 1e3 }] [expr { $total_power / $supply_v * 1e3 }]]
foreach line $summary {
  puts $stream $line
}
close $stream
puts "ir_estimate: $label"
foreach line $summary {
  puts "ir_estimate: $line"
}
puts "ir_estimate: wrote $out_dir/summary.txt"
