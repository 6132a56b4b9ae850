# ============================================================================
# sram_half_cycle.tcl    Slack of the SRAMs' half-cycle paths
# ============================================================================

# One session times one mode at one corner. Without HALF_MODE and
# HALF_CORNER the script runs the six sessions side by side and sums them up.

set script [file normalize [info script]]
set root   [file normalize [file join [file dirname $script] ..]]

set modes       {func shift}
set corners     {slow typical fast}
set corner_code [dict create slow SS typical TT fast FF]
set time_limit  1800

# The duty-cycle allowance that the constraints add to the uncertainty of
# core_clk paths between its two edges, 5% of the period of each mode, and
# the uncertainty without it
set allowance_ps [dict create func 47.0 shift 500.0]
set base_ps      [dict create setup 30.0 hold 10.0]

proc result_row {fields} {
  puts [format "%-6s %-8s %-14s %-6s %7s %10s %10s %11s  %s" {*}$fields]
}

proc header {} {
  result_row {mode corner group check paths slack_ps allowance without_ps verdict}
}

# ============================================================================
# Every mode and corner
# ============================================================================

if {![info exists ::env(HALF_MODE)]} {
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set log [file join $::env(HALF_REPORTS) $mode.$corner.log]
      set command [list timeout $time_limit env HALF_MODE=$mode HALF_CORNER=$corner \
        [info nameofexecutable] -no_splash -threads 2 -exit $script >& $log]
      lappend sessions [list $mode $corner $log [open |$command w]]
    }
  }

  set results {}
  set failed 0
  foreach session $sessions {
    lassign $session mode corner log channel
    set status [catch {close $channel}]
    set verdict ""
    set rows {}
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {^ROW (.*)$} $line -> fields]} {
        lappend rows $fields
      } elseif {[regexp {^(PASS|FAIL) sram_half_cycle} $line -> word]} {
        set verdict $word
      }
    }
    close $file
    if {$status != 0 || $verdict ne "PASS" || [llength $rows] == 0} {
      incr failed
      lappend rows [list $mode $corner session - - - - - "FAIL, see [file tail $log]"]
    }
    lappend results {*}$rows
  }

  puts ""
  header
  foreach row $results {
    result_row $row
  }
  puts ""
  if {$failed > 0} {
    puts "FAIL sram_half_cycle: $failed of [expr {[llength $modes] * [llength $corners]}] sessions failed"
    exit 1
  }
  puts "PASS sram_half_cycle: every half-cycle path of the SRAMs met in [join $modes { and }] at [join $corners {, }]"
  exit 0
}

# ============================================================================
# One session
# ============================================================================

set mode   $::env(HALF_MODE)
set corner $::env(HALF_CORNER)
set code   [dict get $corner_code $corner]
set failed 0

proc stop {message} {
  puts "FAIL sram_half_cycle $::mode $::corner: $message"
  exit 1
}

# CORNER in a path stands for SS, TT or FF, and corner for slow, typical or fast
proc corner_file {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
  set path [string map [list CORNER $::code corner $::corner] $::env($variable)]
  if {![file exists $path]} {
    stop "$variable: $path not found"
  }
  return $path
}

set netlist  [corner_file HALF_NETLIST]
set spef     [corner_file HALF_SPEF]
set lane_lib [corner_file HALF_LANE_LIB]
puts "netlist    $netlist"
puts "parasitics $spef"
puts "partition  $lane_lib"

# ----------------------------------------------------------------------------
# Views, netlist and parasitics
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
read_liberty $lane_lib

read_verilog $netlist
if {[catch {link_design fec_rx} message]} {
  stop "link failed: $message"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc [file join $root constraints fec_rx.$mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {[llength $srams] != 13} {
  stop "expected 13 SRAMs, found [llength $srams]"
}
set write_pins {}
set read_pins  {}
foreach sram $srams {
  set name [get_full_name $sram]
  foreach pattern {wen_in waddr_in* wdata_in* wmask_in*} {
    lappend write_pins {*}[get_pins $name/$pattern]
  }
  foreach pattern {ren_in raddr_in*} {
    lappend read_pins {*}[get_pins $name/$pattern]
  }
}

# The falling-edge registers of core_clk are the SRAMs' read controls, 7 in
# each slice
set falling [get_cells [all_registers -fall_clock core_clk -edge_triggered -cells]]
if {[llength $falling] != 91} {
  stop "expected 91 falling-edge registers, found [llength $falling]: [lrange [lmap cell $falling { get_full_name $cell }] 0 4]"
}
set falling_data [get_pins -of_objects $falling -filter "lib_pin_name == D"]
if {[llength $falling_data] != 91} {
  stop "expected a D pin on each falling-edge register, found [llength $falling_data]"
}

# Worst path of a group. The uncertainty that the path carries is read
# from its report, so that the allowance is shown as timed.
proc worst_path {group check side args} {
  global mode corner allowance_ps base_ps failed
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    incr failed
    puts "ROW [list $mode $corner $group $check 0 - - - {FAIL, no path found}]"
    return
  }
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [sta::time_sta_ui [$worst slack]]
  with_output_to_variable text [list report_checks {*}$args -path_delay $side -format full_clock_expanded -digits 3]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock |clock )?uncertainty\s*$} $text -> uncertainty]} {
    incr failed
    puts "ROW [list $mode $corner $group $check [llength $ends] [format %.1f $slack] - - {FAIL, no uncertainty in the report}]"
    puts $text
    return
  }
  set extra [expr {abs($uncertainty) - [dict get $base_ps $check]}]
  if {abs($extra - [dict get $allowance_ps $mode]) > 0.05} {
    incr failed
    set verdict "FAIL, uncertainty [format %.1f [expr {abs($uncertainty)}]]"
  } elseif {$slack < 0} {
    incr failed
    set verdict FAIL
  } else {
    set verdict pass
  }
  puts "ROW [list $mode $corner $group $check [llength $ends] [format %.1f $slack] [format %.1f $extra] \
    [format %.1f [expr {$slack + $extra}]] $verdict]"
  puts $text
}

foreach {check side} {setup max hold min} {
  worst_path write_port $check $side -to $write_pins
  worst_path read_launch $check $side -to $falling_data
  worst_path read_port $check $side -from $falling -to $read_pins
}

if {$failed > 0} {
  puts "FAIL sram_half_cycle $mode $corner: $failed groups failed"
  exit 1
}
puts "PASS sram_half_cycle $mode $corner"
exit 0
