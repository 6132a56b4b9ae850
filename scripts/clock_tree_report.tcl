# ============================================================================
# clock_tree_report.tcl    Insertion and skew through the hierarchy
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

# Targets at the slow corner, in ps, from the pin of the top
set targets {
  lane0_clk {350 80}
  lane1_clk {350 80}
  lane2_clk {350 80}
  lane3_clk {350 80}
  core_clk  {600 100}
  ring_clk  {- -}
}

proc stop {message} {
  puts "FAIL clock_tree_report: $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
  set path [string map {CORNER SS} $::env($variable)]
  if {![file exists $path]} {
    stop "$variable: $path not found"
  }
  return $path
}

set top_netlist  [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set lane_spef    [input_file FLAT_LANE_SPEF]
puts "netlists   $top_netlist $lane_netlist"
puts "parasitics $top_spef $lane_spef"

# ----------------------------------------------------------------------------
# Views, netlists and parasitics at SS
# ----------------------------------------------------------------------------

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavour {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}_SS_nldm_*]]
    if {[llength $found] != 1} {
      stop "expected one $family $flavour SS library, found [llength $found]"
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

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# Every loaded net must carry parasitics, or the tree reads short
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

set ::clock_tree_built 1
read_sdc [file join $root constraints fec_rx.func.sdc]
set_propagated_clock [all_clocks]

# ============================================================================
# Latency of every sink
# ============================================================================

# A sink is the clock pin of a flop or latch at either level. The SRAMs'
# clock pins are listed apart, since they are balanced on the slice tree
# and not held to the skew target. The latency is the late arrival, with
# the derates of the constraints, of the clock's rising edge at the pin.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" && $fall eq ""} {
    return ""
  }

  # A pin behind an odd number of inversions falls on the rising edge
  if {$rise eq "" || ($fall ne "" && $fall < $rise)} {
    return [expr {$fall}]
  }
  return [expr {$rise}]
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc table_row {fields} {
  puts [format "%-10s %-8s %6s %9s %9s %9s %8s %10s %8s  %s" {*}$fields]
}

set rows {}
set failed 0
set missing {}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {![dict exists $targets $clock]} {
    stop "no target for clock $clock"
  }
  lassign [dict get $targets $clock] insertion_limit skew_limit

  set sinks {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set delay [latency $pin]
    if {$delay eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {[get_property $cell ref_name] eq "fakeregfile_64x64"} {
      lappend srams $delay
    } else {
      dict lappend sinks [level_of $pin] $delay
    }
  }
  if {[dict size $sinks] == 0} {
    stop "clock $clock reaches no register"
  }

  # Each level apart where the clock reaches several, then the clock as a
  # whole against its targets
  set all {}
  foreach level [lsort [dict keys $sinks]] {
    lappend all {*}[dict get $sinks $level]
    if {[dict size $sinks] == 1} {
      continue
    }
    lassign [summary [dict get $sinks $level]] count low mean high
    lappend rows [list $clock $level $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] - - ""]
  }
  if {[llength $srams] > 0} {
    lassign [summary $srams] count low mean high
    lappend rows [list $clock sram $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]] - - "not judged"]
  }

  lassign [summary $all] count low mean high
  set skew [expr {$high - $low}]
  if {$insertion_limit eq "-"} {
    set verdict "reported only"
  } elseif {$high <= $insertion_limit && $skew <= $skew_limit} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failed
  }
  lappend rows [list $clock all $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f $skew] $insertion_limit $skew_limit $verdict]
}

# A register pin with no clock arrival is a broken tree
if {[llength $missing] > 0} {
  lappend rows [list - - [llength $missing] - - - - - - "FAIL no arrival at [lrange $missing 0 2]"]
  incr failed
}

puts ""
puts "Late clock arrival at SS from each clock pin of fec_rx, derated as the constraints set, in ps"
table_row {clock level sinks min mean max skew max_ins max_skew verdict}
foreach fields $rows {
  table_row $fields
}
puts ""
if {$failed > 0} {
  puts "FAIL clock_tree_report: $failed clocks off target"
  exit 1
}
puts "PASS clock_tree_report: every lane and core clock within its insertion and skew targets"
exit 0
