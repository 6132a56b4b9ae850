# ============================================================================
# flat_timing.tcl    Setup and hold across partitions and top
# ============================================================================

# One session times one mode at one corner, because a generated clock's
# latency mixes corners when several are loaded. Without FLAT_MODE and
# FLAT_CORNER the script starts a session for each pair and sums them up.

set script     [file normalize [info script]]
set root       [file normalize [file join [file dirname $script] ..]]
set report_dir [file normalize $::env(FLAT_REPORTS)]
file mkdir $report_dir

set modes       {func shift}
set time_limit  3600
set corners     {slow typical fast}
set corner_code [dict create slow SS typical TT fast FF]

proc result_row {fields} {
  puts [format "%-6s %-8s %-16s %10s %12s %8s  %s" {*}$fields]
}

# ============================================================================
# Every mode and corner, two sessions at a time
# ============================================================================

if {![info exists ::env(FLAT_MODE)]} {
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner]
    }
  }

  set results {}
  set failed 0
  while {[llength $jobs] > 0} {
    set running {}
    foreach job [lrange $jobs 0 1] {
      lassign $job mode corner
      set log [file join $report_dir $mode.$corner.log]
      set command [list timeout $time_limit env FLAT_MODE=$mode FLAT_CORNER=$corner \
        [info nameofexecutable] -no_splash -threads 2 -exit $script >& $log]
      lappend running [list $mode $corner $log [open |$command w]]
    }
    set jobs [lrange $jobs 2 end]

    foreach session $running {
      lassign $session mode corner log channel
      if {[catch {close $channel} message]} {
        puts "session $mode $corner failed, see $log"
      }
      set verdict ""
      set reason "no result, see [file tail $log]"
      set rows {}
      if {[file exists $log]} {
        set file [open $log]
        foreach line [split [read $file] \n] {
          if {[regexp {^ROW (.*)$} $line -> fields]} {
            lappend rows $fields
          } elseif {[regexp {^(PASS|FAIL) flat_timing[^:]*:? ?(.*)$} $line -> word message]} {
            set verdict $word
            set reason "FAIL $message"
          }
        }
        close $file
      }
      if {$verdict eq "" || [llength $rows] == 0} {
        set verdict FAIL
        lappend rows [list $mode $corner session - - - $reason]
      }
      if {$verdict ne "PASS"} {
        incr failed
      }
      lappend results {*}$rows
    }
  }

  puts ""
  result_row {mode corner check worst_ps total_ps failing verdict}
  foreach row $results {
    result_row $row
  }
  puts ""
  if {$failed > 0} {
    puts "FAIL flat_timing: $failed of [expr {[llength $modes] * [llength $corners]}] sessions failed"
    exit 1
  }
  puts "PASS flat_timing: setup and hold met in [join $modes { and }] at [join $corners {, }]"
  exit 0
}

# ============================================================================
# One session
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set code    [dict get $corner_code $corner]
set rows    {}
set failed  0

proc row {check worst total failing ok {note ""}} {
  global mode corner rows failed
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failed
  }
  if {$note ne ""} {
    append verdict " $note"
  }
  set fields [list $mode $corner $check $worst $total $failing $verdict]
  lappend rows $fields
  puts "ROW $fields"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc stop {message} {
  puts "FAIL flat_timing $::mode $::corner: $message"
  exit 1
}

# A placeholder CORNER in a parasitics path takes the sign-off corner name
proc corner_file {variable} {
  set path [string map [list CORNER $::code] $::env($variable)]
  if {![file exists $path]} {
    stop "$variable: $path not found"
  }
  return $path
}

set top_netlist  [corner_file FLAT_TOP_NETLIST]
set lane_netlist [corner_file FLAT_LANE_NETLIST]
set top_spef     [corner_file FLAT_TOP_SPEF]
set lane_spef    [corner_file FLAT_LANE_SPEF]
puts "netlists   $top_netlist $lane_netlist"
puts "parasitics $top_spef $lane_spef"

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

# Standard cells first, since the first Liberty read sets the time unit and
# the SRAM's is in ns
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

read_verilog $top_netlist
read_verilog $lane_netlist
if {[catch {link_design fec_rx} message]} {
  stop "link failed: $message"
}

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fec_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {[llength $lanes] != 4} {
  stop "expected four fec_lane instances, found [llength $lanes]"
}

# A cell that no Liberty describes is a black box and breaks its paths
set leaves 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $instance]
  }
}
$iterator finish
puts "leaf instances $leaves, lanes [join $lanes {, }]"
if {[llength $black_boxes] > 0} {
  stop "[llength $black_boxes] instances without timing view: [lrange $black_boxes 0 4]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# Drivers of dangling nets (an adder's unused carry, spare SRAM outputs)
# carry no parasitics and time nothing. Any loaded net must be annotated.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "unparsed annotation line: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join $root constraints fec_rx.$mode.sdc]
set_propagated_clock [all_clocks]

# With SE held at 1 (test_mode in shift), OpenSTA takes the clock gate's
# conditional arc, which has a falling edge alone, and its gated registers
# lose their clock. SE is held at 0 at the gate pin instead, which brings
# back the plain arc. The gate passes the clock in both cases.
set gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr gates
  }
}
puts "clock gates with SE held at 0: $gates"

# The top's constraints leave the lane clocks' crossings to the partition,
# whose own constraints bound them. They are repeated here for each lane
# clock, as in both modes of the partition.
foreach lane_clock [lmap clock [get_clocks lane*_clk] { get_name $clock }] {
  foreach other {core_clk ring_clk} {
    # lane and core or ring: asynchronous, bounded to one core period
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks $other]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks $lane_clock]
    # lane and core or ring: hold is not timed between asynchronous clocks.
    # In shift only the functional data pins are released, as in the
    # partition's own constraints, and chain hops stay timed.
    if {$mode eq "shift"} {
      set_false_path -hold -from [get_clocks $lane_clock] -to [functional_data_pins $other]
      set_false_path -hold -from [get_clocks $other] -to [functional_data_pins $lane_clock]
    } else {
      set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks $other]
      set_false_path -hold -from [get_clocks $other] -to [get_clocks $lane_clock]
    }
  }
}

# ============================================================================
# Checks
# ============================================================================

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {(\d+) unconstrained endpoint} $unconstrained -> count
row unconstrained - - $count [expr {$count == 0}]

foreach {side check} {max setup min hold} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  row $check $worst $total $failing [expr {$failing == 0 && $worst >= 0}]
}

# Paths through a partition pin, clock pins aside, and the release loop
# through core_read into every lane
set boundary {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[lsearch -exact {lane_clk core_clk ring_clk} [file tail [get_full_name $pin]]] < 0} {
      lappend boundary $pin
    }
  }
}
set release [get_pins [lmap lane $lanes { string cat $lane /core_read }]]

foreach {check pins side} [list \
    "boundary setup" $boundary max "boundary hold" $boundary min \
    "release setup" $release max "release hold" $release min] {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    row $check - - - 0 "no path found"
    continue
  }
  set worst {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  row $check [format %.1f $worst] - - [expr {$worst >= 0}]
}

# ----------------------------------------------------------------------------
# Worst paths for the log
# ----------------------------------------------------------------------------

puts ""
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -through $release -fields {fanout cap slew} -digits 1
report_checks -path_delay min -through $boundary -fields {fanout cap slew} -digits 1

puts ""
result_row {mode corner check worst_ps total_ps failing verdict}
foreach fields $rows {
  result_row $fields
}
if {$failed > 0} {
  puts "FAIL flat_timing $mode $corner: $failed checks failed"
  exit 1
}
puts "PASS flat_timing $mode $corner"
exit 0
