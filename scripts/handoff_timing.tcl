# ============================================================================
# handoff_timing.tcl    Timing of one level from its hand-off views
# ============================================================================

# A session reads the level's hand-off views and the kit's Liberty of one
# corner, and nothing else. Any warning while they load fails it, because
# it means an object that nothing matched.

set script      [file normalize [info script]]
set level       $::env(HANDOFF_LEVEL)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set views       [file join $handoff_dir $level]
set report_dir  [file normalize $::env(HANDOFF_REPORTS)]
file mkdir $report_dir

set modes       {func shift}
set corners     {slow typical fast}
set corner_code [dict create slow SS typical TT fast FF]
set time_limit  3600

# The strip's shift sessions run once with the partition's func model, as
# sign-off reads it, and once with its shift model
proc lane_models {mode} {
  if {$::level ne "fec_rx" || $mode eq "func"} {
    return func
  }
  return {func shift}
}

proc result_row {fields} {
  puts [format "%-8s %-6s %-5s %-8s %-13s %10s %9s  %s" {*}$fields]
}

# ============================================================================
# Every mode and corner, two sessions at a time
# ============================================================================

if {![info exists ::env(HANDOFF_MODE)]} {
  set jobs {}
  foreach mode $modes {
    foreach model [lane_models $mode] {
      foreach corner $corners {
        lappend jobs [list $mode $model $corner]
      }
    }
  }

  set results {}
  set failed 0
  while {[llength $jobs] > 0} {
    set running {}
    foreach job [lrange $jobs 0 1] {
      lassign $job mode model corner
      set log [file join $report_dir $mode.$model.$corner.log]
      set command [list timeout $time_limit env HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
        HANDOFF_LANE_MODEL=$model [info nameofexecutable] -no_splash -threads 2 -exit $script >& $log]
      lappend running [list $mode $model $corner $log [open |$command w]]
    }
    set jobs [lrange $jobs 2 end]

    foreach session $running {
      lassign $session mode model corner log channel
      if {[catch {close $channel}]} {
        puts "session $mode $model $corner failed, see $log"
      }
      set verdict ""
      set reason "no result, see [file tail $log]"
      set rows {}
      if {[file exists $log]} {
        set file [open $log]
        foreach line [split [read $file] \n] {
          if {[regexp {^ROW (.*)$} $line -> fields]} {
            lappend rows $fields
          } elseif {[regexp {^(PASS|FAIL) handoff_timing[^:]*:? ?(.*)$} $line -> word message]} {
            set verdict $word
            set reason "FAIL $message"
          }
        }
        close $file
      }
      if {$verdict eq "" || [llength $rows] == 0} {
        set verdict FAIL
        lappend rows [list $level $mode $model $corner session - - $reason]
      }
      if {$verdict ne "PASS"} {
        incr failed
      }
      lappend results {*}$rows
    }
  }

  puts ""
  result_row {level mode lane corner check worst_ps endpoints verdict}
  foreach row $results {
    result_row $row
  }
  puts ""
  if {$failed > 0} {
    puts "FAIL handoff_timing $level: $failed sessions failed"
    exit 1
  }
  puts "PASS handoff_timing $level: views load with every object matched, setup and hold met\
    in [join $modes { and }] at [join $corners {, }]"
  exit 0
}

# ============================================================================
# One session
# ============================================================================

set mode       $::env(HANDOFF_MODE)
set corner     $::env(HANDOFF_CORNER)
set lane_model [expr {[info exists ::env(HANDOFF_LANE_MODEL)] ? $::env(HANDOFF_LANE_MODEL) : "func"}]
set code       [dict get $corner_code $corner]
set failed     0

proc stop {message} {
  puts "FAIL handoff_timing $::level $::mode $::corner: $message"
  exit 1
}

proc row {check worst count ok} {
  global level mode lane_model corner failed
  set lane [expr {$level eq "fec_rx" ? $lane_model : "-"}]
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failed
  }
  puts "ROW [list $level $mode $lane $corner $check $worst $count $verdict]"
}

proc view {path} {
  if {![file exists $path]} {
    stop "view $path not found"
  }
  return $path
}

# Each load step prints what it said, and a warning or error stops the
# session
proc load_step {name command} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$error} {
    stop "$name: $message"
  }
  set warnings [regexp -all -inline -line {^.*(Warning|Error|not found).*$} $text]
  if {[llength $warnings] > 0} {
    stop "$name: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  puts "loaded $name, no warning"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The kit's cell libraries give timing groups on output ports (message
# 1212), which sign-off also sets aside. Only that number is suppressed.
suppress_msg 1212

# Standard cells first, since the first Liberty read sets the time unit and
# the SRAM's is in ns
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries {}
foreach flavour {L SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}VT_${code}_nldm_*]]
    if {[llength $found] != 1} {
      stop "expected one $family ${flavour}VT $code library, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
if {$level eq "fec_rx"} {
  lappend libraries [view [file join $lib_dir fakeregfile_64x64.lib]]
  set lane_views [file join $handoff_dir fec_lane]
  if {$lane_model eq "shift"} {
    lappend libraries [view [file join $lane_views fec_lane.shift.$corner.lib]]
  } else {
    lappend libraries [view [file join $lane_views fec_lane.$corner.lib]]
  }
}
set netlist [view [file join $views $level.v]]
set spef    [view [file join $views $level.$corner.spef]]
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc [view $::env(HANDOFF_SDC)]
} else {
  set sdc [view [file join $views $level.$mode.sdc]]
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  puts "reads $file"
}

foreach library $libraries {
  load_step "Liberty [file tail $library]" [list read_liberty $library]
}
load_step "netlist" [list read_verilog $netlist]
load_step "link" [list link_design $level]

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
puts "leaf instances $leaves"
if {[llength $black_boxes] > 0} {
  stop "[llength $black_boxes] instances without timing view: [lrange $black_boxes 0 4]"
}

load_step "parasitics" [list read_spef $spef]

# Any loaded net must be annotated. Drivers of dangling nets carry no
# parasitics and time nothing.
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

load_step "constraints" [list read_sdc $sdc]

# With SE held at 1 (test_mode in shift), OpenSTA takes the clock gate's
# conditional arc, which has a falling edge alone, and the gated registers
# lose their clock. As in the flat timing check, SE is held at 0 at the
# gate pin instead, which passes the clock too. This is the session's own
# setting and stays out of the hand-off constraints.
set gates 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr gates
  }
}
puts "clock gates with SE held at 0: $gates"

# ----------------------------------------------------------------------------
# Analysis settings
# ----------------------------------------------------------------------------

# The derates of the constraints are early and late, so the analysis is
# on-chip variation, with recovery, removal and clock-gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Checks
# ============================================================================

# The timer lists an endpoint that a set_max_delay from an unclocked port
# alone bounds (a reset in shift, through its test bypass) among the
# unconstrained ones. Such an endpoint has a timed path and is not counted.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set bounded {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {unconstrained endpoint|^Warning 1521:} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "unparsed check_setup line: $line"
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
foreach name $bounded {
  puts "bounded by a path delay alone: $name"
}
foreach name $unconstrained {
  puts "unconstrained: $name"
}
row unconstrained - [llength $unconstrained] [expr {[llength $unconstrained] == 0}]

# Worst slack by the kind of check, as sign-off reports them, and every
# endpoint's slack for comparison. An endpoint reached in several path
# groups is listed once for each but counted once.
set kinds [dict create setup setup {latch setup} setup {output setup} output_setup \
  recovery recovery hold hold {output hold} output_hold removal removal]
set worst [dict create]
set ends [dict create]
set tsv [open [file join $report_dir endpoints.$mode.$lane_model.$corner.tsv] w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set role [$end check_role]
    if {![dict exists $kinds $role]} {
      stop "unexpected check $role at [get_full_name [$end pin]]"
    }
    set kind [dict get $kinds $role]
    set slack [sta::time_sta_ui [$end slack]]
    puts $tsv [join [list $side $role [format %.3f $slack] [get_full_name [$end pin]]] \t]
    dict set ends $kind [get_full_name [$end pin]] 1
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}
close $tsv

foreach kind {setup hold output_setup output_hold recovery removal} {
  if {![dict exists $worst $kind]} {
    row $kind - 0 [expr {$kind in {recovery removal output_setup output_hold}}]
    continue
  }
  set slack [dict get $worst $kind]
  row $kind [format %.1f $slack] [dict size [dict get $ends $kind]] [expr {$slack >= 0}]
}

# ----------------------------------------------------------------------------
# Worst paths for the log
# ----------------------------------------------------------------------------

puts ""
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

if {$failed > 0} {
  puts "FAIL handoff_timing $level $mode $corner: $failed checks failed"
  exit 1
}
puts "PASS handoff_timing $level $mode $corner"
exit 0
