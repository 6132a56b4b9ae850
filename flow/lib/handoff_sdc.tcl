# ============================================================================
# handoff_sdc.tcl    Hand-off constraints with port budgets resolved
# ============================================================================

set mode    $::env(MODE)
set corners {slow typical fast}

# All three corners are loaded together, so that each reference pin is the
# register nearest the mean arrival at every corner and one file per mode
# serves SS, TT and FF. The extraction is read before the constraints, so
# that the pins are chosen on extracted arrivals.
open_stage final $corners
set ::clock_tree_built 1
set_wire_values
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final.spef]
}
read_constraints [file join $constraints_dir $design.$mode.sdc]
set_propagated_clock [all_clocks]

set written [file join $build_dir handoff.$mode.sdc]
write_sdc -no_timestamp -digits 6 $written

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

# The writer's header names the kit's Liberty files, and each driving cell
# names the library of the first corner, which the other corners lack. Both
# go, and the driving cell keeps its cell name, which every corner has. The
# SRAM's one view is read once a corner, so its derates come three times.
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source

set kept {}
set seen [dict create]
set continued 0
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  set whole [expr {!$continued && ![string match {*\\} $line]}]
  set continued [string match {*\\} $line]
  if {$whole && ![string match #* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# Every statement must be a plain SDC command whose only nested commands
# are object queries, with no variable, procedure or file left in it
set commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_driving_cell set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout
}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list}
set faults {}
set statement ""
foreach line $kept {
  if {[string match #* $line]} {
    continue
  }
  append statement [string trimright $line \\] " "
  if {[string match {*\\} $line]} {
    continue
  }
  set bare [regsub -all {\{[^\{\}]*\}} $statement {{}}]
  set name [lindex [split [string trim $bare]] 0]
  if {$name ni $commands} {
    lappend faults "command $name"
  }
  foreach {- nested} [regexp -all -inline {\[(\S+)} $bare] {
    if {$nested ni $queries} {
      lappend faults "nested command $nested in $name"
    }
  }
  if {[regexp {[$;]} $bare]} {
    lappend faults "substitution in $name"
  }
  set statement ""
}
if {[llength $faults] > 0} {
  error "[llength $faults] lines of $written are not plain SDC: [lrange [lsort -unique $faults] 0 4]"
}

set handoff_dir [file join $build_root handoff $design]
file mkdir $handoff_dir
set target [open [file join $handoff_dir $design.$mode.sdc] w]
puts $target "# [string repeat = 76]"
puts $target [format "# %-20s %s" $design.$mode.sdc "$design hand-off constraints, $mode mode"]
puts $target "# [string repeat = 76]"
puts $target ""
puts $target "# Written from the final layout with propagated clocks. Port budgets count"
puts $target "# from the clock edge at the pin, or from the register clock pin named by"
puts $target "# -reference_pin, which stands for the clock's mean arrival."
puts $target [join $kept \n]
close $target

# ----------------------------------------------------------------------------
# Reference pins against the mean arrival
# ----------------------------------------------------------------------------

# A session with one corner alone would pick the register nearest the mean
# at that corner. The offset of the shared pin from each corner's mean is
# the error that one file for all corners adds to the port budgets.
set references [dict create]
foreach line $kept {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $pin $clock
  }
}

set report [open [file join $report_dir handoff_sdc.$mode.rpt] w]
puts $report [format "%-10s %-8s %10s %10s %8s  %s" clock corner pin_ps mean_ps offset pin]
dict for {pin clock} $references {
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp -line "^\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin, $corner corner"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set mean [mean_clock_arrival $clock $corner]
    set row [format "%-10s %-8s %10.3f %10.3f %8.3f  %s" $clock $corner $arrival $mean \
      [expr {$arrival - $mean}] $pin]
    puts $report $row
    puts "reference $row"
  }
}
close $report
