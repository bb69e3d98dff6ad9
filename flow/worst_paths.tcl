# Worst path of each path group, setup (max) and hold (min), of one mode at
# one corner on a routed database with its extracted parasitics. One corner
# a session, as in final_timing.tcl: with both corners loaded the fast view
# would get the slow delays.
#
# Environment: FLOW_HOME, FLOW_BUILD (for corners.tcl), CORNERS (slow or
# fast), MODE_SDC, PATHS_DB, PATHS_SPEF and PATHS_REPORT (the report file).
#
# For each check, every group prints a header line, the path and a summary
# line:
#   summary GROUP MODE CORNER CHECK SLACK_PS STARTPOINT ENDPOINT
# A group without a timed path prints 'no path' and has the slack 'no path'
# and '-' as start and end points. Group all is the design's worst path; a
# coverage line names the groups that hold it. The last line counts the
# summary lines.

foreach name {CORNERS MODE_SDC PATHS_DB PATHS_SPEF PATHS_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "worst_paths: the environment variable $name is not set"
  }
}
if { [llength $::env(CORNERS)] != 1 } {
  error "worst_paths: CORNERS must name one corner, not '$::env(CORNERS)'"
}
foreach name {MODE_SDC PATHS_DB PATHS_SPEF} {
  if { ![file readable $::env($name)] } {
    error "worst_paths: can't read $name = $::env($name)"
  }
}

source flow/corners.tcl
set corner [lindex $corners 0]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Objects of the groups, found by query
foreach name {clk rclk} {
  if { [llength [get_clocks -quiet $name]] != 1 } {
    error "worst_paths: mode $mode has no clock $name"
  }
}

# The SRAM macros: instances of the blocks among the database's masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if { ![llength $macros] } {
  error "worst_paths: no instance of a macro master ($macro_masters)"
}
set macro_names [lmap cell $macros { get_full_name $cell }]

# Registers clocked by a clock, without the macros
proc registers { clock } {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if { [get_full_name $cell] ni $::macro_names } {
      lappend found $cell
    }
  }
  if { ![llength $found] } {
    error "worst_paths: mode $::mode has no register clocked by $clock"
  }
  return $found
}
set clk_registers [registers clk]
set rclk_registers [registers rclk]
set all_registers [concat $clk_registers $rclk_registers]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Groups: name, description, -from and -to (an empty list is any point)
set groups [list \
  [list all "every timed path" {} {}] \
  [list reg_clk "register to register within clk" $clk_registers $clk_registers] \
  [list reg_rclk "register to register within rclk" $rclk_registers $rclk_registers] \
  [list clk_to_rclk "register on clk to register on rclk" $clk_registers $rclk_registers] \
  [list rclk_to_clk "register on rclk to register on clk" $rclk_registers $clk_registers] \
  [list in_to_reg "input port to register" $inputs $all_registers] \
  [list reg_to_out "register to output port" $all_registers $outputs] \
  [list to_sram "any start to an SRAM macro input pin" {} $macros] \
  [list from_sram "SRAM macro output (clock to output) to any end" $macros {}] \
  [list in_to_out "input port to output port" $inputs $outputs]]

# The worst path end of a group, or an empty string
proc worst_path_end { check from to } {
  set args [list -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $from] } {
    lappend args -from $from
  }
  if { [llength $to] } {
    lappend args -to $to
  }
  set path_ends [find_timing_paths {*}$args]
  if { ![llength $path_ends] } {
    return ""
  }
  return [lindex $path_ends 0]
}

set report [open $::env(PATHS_REPORT) w]
puts $report "Worst paths, mode $mode, $corner corner, propagated clocks, extracted parasitics (ps)"
puts $report "database $::env(PATHS_DB)"
puts $report "parasitics $::env(PATHS_SPEF)"
puts $report "constraints $::env(MODE_SDC)"
close $report

# Report path options as report_checks takes them
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
set summary_format "summary %-11s %-5s %-6s %-5s %9s %s %s"
set summaries 0
foreach check {max min} {
  set check_name [dict get {max setup min hold} $check]
  # Groups whose worst path is the design's worst (group all)
  set design_worst ""
  set holding_groups {}
  foreach group $groups {
    lassign $group name description from to
    set path_end [worst_path_end $check $from $to]
    sta::redirect_file_append_begin $::env(PATHS_REPORT)
    puts ""
    puts "== group $name, $check_name ($check): $description"
    if { $path_end == "" } {
      puts "no path"
      set summary [format $summary_format $name $mode $corner $check "no path" - -]
    } else {
      # The parser takes the options out of the list it is given
      set options $path_options
      sta::parse_report_path_options worst_paths options full 1
      sta::report_path_ends [list $path_end]
      set slack [get_property $path_end slack]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set summary [format $summary_format $name $mode $corner $check \
        [format %.1f $slack] [get_full_name [get_property $path_end startpoint]] $endpoint]
      if { $name == "all" } {
        set design_worst [list $slack $endpoint]
      } elseif { $design_worst == [list $slack $endpoint] } {
        lappend holding_groups $name
      }
    }
    puts $summary
    sta::redirect_file_end
    incr summaries
  }
  if { $design_worst == "" } {
    error "worst_paths: mode $mode at $corner has no timed $check_name path"
  }
  set report [open $::env(PATHS_REPORT) a]
  puts $report ""
  if { [llength $holding_groups] } {
    puts $report "coverage $check: the design's worst $check_name path is the worst of [join $holding_groups {, }]"
  } else {
    puts $report "coverage $check: the design's worst $check_name path is in none of the groups"
  }
  close $report
}
set report [open $::env(PATHS_REPORT) a]
puts $report ""
puts $report "end of report: $summaries summary lines"
close $report
puts "worst_paths: $mode $corner, $summaries groups written to $::env(PATHS_REPORT)"
