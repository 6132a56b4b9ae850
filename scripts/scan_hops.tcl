# ============================================================================
# scan_hops.tcl    Shift timing of chain hops between clock domains
# ============================================================================

# One level alone or the strip flat, in shift at one corner. A hop is a
# path from one clock into a scan input of a register of another clock.
# Every launch and capture pair is listed, and a pair that a chain plan
# crosses must show hops.

set root        [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(HOPS_LEVEL)
set corner      $::env(HOPS_CORNER)
set corner_code [dict create slow SS typical TT fast FF]
set code        [dict get $corner_code $corner]

proc stop {message} {
  puts "FAIL scan_hops $::level $::corner: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
  set path [string map [list CORNER $::code] $::env($variable)]
  if {![file exists $path]} {
    stop "$variable: $path not found"
  }
  return $path
}

# Chain plans: the hops that each level's chains must make
set expected [dict create \
  fec_lane {{lane_clk core_clk} {core_clk ring_clk}} \
  fec_rx   {{core_clk ring_clk}} \
  flat     {{lane0_clk core_clk} {lane1_clk core_clk} {lane2_clk core_clk} {lane3_clk core_clk} {core_clk ring_clk}}]
if {![dict exists $expected $level]} {
  stop "unknown level $level"
}

# ----------------------------------------------------------------------------
# Views, netlists and parasitics
# ----------------------------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}_${code}_nldm_*]]
    if {[llength $found] != 1} {
      stop "expected one $family $flavour $code library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [file join $lib_dir fakeregfile_64x64.lib]

switch $level {
  fec_lane {
    read_verilog [input_file HOPS_NETLIST]
    link_design fec_lane
    read_spef [input_file HOPS_SPEF]
    set sdc fec_lane.shift.sdc
  }
  fec_rx {
    read_liberty [input_file HOPS_LANE_LIB]
    read_verilog [input_file HOPS_NETLIST]
    link_design fec_rx
    read_spef [input_file HOPS_SPEF]
    set sdc fec_rx.shift.sdc
  }
  flat {
    read_verilog [input_file HOPS_NETLIST]
    read_verilog [input_file HOPS_LANE_NETLIST]
    link_design fec_rx
    read_spef [input_file HOPS_SPEF]
    foreach lane [get_cells -filter "ref_name == fec_lane" *] {
      read_spef -path [get_full_name $lane] [input_file HOPS_LANE_SPEF]
    }
    set sdc fec_rx.shift.sdc
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join $root constraints $sdc]
set_propagated_clock [all_clocks]

# As in flat timing, the clock gates' SE is held at 0 at the gate so that
# their plain arc passes the clock
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
  }
}

# The partitions' crossings, as flat timing repeats them
if {$level eq "flat"} {
  foreach clock [get_clocks lane*_clk] {
    set lane_clock [get_name $clock]
    set lane_data [functional_data_pins $lane_clock]
    foreach other {core_clk ring_clk} {
      set_max_delay 941 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks $other]
      set_max_delay 941 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks $lane_clock]
      set_false_path -hold -from [get_clocks $lane_clock] -to [functional_data_pins $other]
      set_false_path -hold -from [get_clocks $other] -to $lane_data
    }
  }
}

# ============================================================================
# Hops
# ============================================================================

proc worst_slack {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst [llength $ends]]
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
set failed 0
puts [format "%-6s %-8s %-10s %-10s %6s %10s %10s  %s" level corner launch capture hops hold_ps setup_ps verdict]
foreach capture $clocks {
  set scan_inputs {}
  foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
    if {[regexp {/SI$} [get_full_name $pin]]} {
      lappend scan_inputs $pin
    }
  }
  foreach launch $clocks {
    if {$launch eq $capture} {
      continue
    }
    set planned [expr {[lsearch -exact [dict get $expected $level] [list $launch $capture]] >= 0}]
    if {[llength $scan_inputs] == 0} {
      set hold {}
      set setup {}
      set count 0
    } else {
      lassign [worst_slack [get_clocks $launch] $scan_inputs min] hold count
      lassign [worst_slack [get_clocks $launch] $scan_inputs max] setup -
    }
    if {$count == 0} {
      set verdict [expr {$planned ? "FAIL no hop found" : "no hop"}]
      set hold -
      set setup -
    } elseif {$hold < 0 || $setup < 0} {
      set verdict FAIL
    } else {
      set verdict pass
    }
    if {[string match FAIL* $verdict]} {
      incr failed
    }
    set hold_text [expr {$hold eq "-" ? "-" : [format %.1f $hold]}]
    set setup_text [expr {$setup eq "-" ? "-" : [format %.1f $setup]}]
    puts [format "%-6s %-8s %-10s %-10s %6s %10s %10s  %s" $level $corner $launch $capture \
      $count $hold_text $setup_text $verdict]
  }
}

puts ""
foreach pair [dict get $expected $level] {
  lassign $pair launch capture
  set scan_inputs {}
  foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
    if {[regexp {/SI$} [get_full_name $pin]]} {
      lappend scan_inputs $pin
    }
  }
  report_checks -path_delay min -from [get_clocks $launch] -to $scan_inputs -digits 1
}

if {$failed > 0} {
  puts "FAIL scan_hops $level $corner: $failed launch and capture pairs failed"
  exit 1
}
puts "PASS scan_hops $level $corner"
exit 0
