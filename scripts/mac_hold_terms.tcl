# ============================================================================
# mac_hold_terms.tcl    MAC port hold at FF, term by term
# ============================================================================

# One session a run. MAC_SESSION names how the strip's final layout is read:
#   final      slow and fast loaded, constraints before the parasitics, as
#              the flow's final stage reads them
#   late_sdc   slow and fast loaded, constraints after the parasitics
#   fast       fast alone, constraints after the parasitics
#   signoff    fast alone, the sign-off run's layout and FF extraction, in
#              the order the sign-off command reads them
# MAC_PORT picks the port, by default the worst MAC port of the session.

set session $::env(MAC_SESSION)
set report  [file normalize $::env(MAC_REPORT)]
set design  fec_rx
source [file join [file dirname [info script]] .. flow fec_rx setup.tcl]

switch -- $session {
  final    { set corners {slow fast}; set sdc_first 1 }
  late_sdc { set corners {slow fast}; set sdc_first 0 }
  fast     { set corners {fast};      set sdc_first 0 }
  signoff  { set corners {fast};      set sdc_first 0 }
  default  { error "unknown MAC_SESSION $session" }
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

if {$session eq "signoff"} {
  set signoff_dir [file normalize $::env(MAC_SIGNOFF_DIR)]
  set odb  [file join $signoff_dir layout final.odb]
  set spef [file join $signoff_dir parasitics FF.spef]
} else {
  set odb  [file join $build_dir final.odb]
  set spef [file join $build_dir final.spef]
}
foreach file [list $odb $spef $sdc_func] {
  if {![file exists $file]} {
    error "$file not found"
  }
}

# The fast corner is named only where two are loaded
if {[llength $corners] > 1} {
  set at_fast {-scenes fast}
  set arrival_at_fast {-scene fast}
} else {
  set at_fast {}
  set arrival_at_fast {}
}

read_views $corners
read_db $odb
set ::clock_tree_built 1

# The sign-off extraction divides names with its own character, which the
# timer must be told of while it reads
proc read_parasitics {} {
  if {$::session eq "signoff"} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
  } else {
    read_spef $::spef
  }
}

if {$sdc_first} {
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  read_parasitics
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port and its reference pin
# ----------------------------------------------------------------------------

set ports [get_ports mac_*]
if {[llength $ports] == 0} {
  error "no MAC ports in $odb"
}

if {[info exists ::env(MAC_PORT)] && $::env(MAC_PORT) ne ""} {
  set port_name $::env(MAC_PORT)
} else {
  set worst_path [find_timing_paths -path_delay min -to $ports {*}$at_fast -group_path_count 1]
  if {[llength $worst_path] != 1} {
    error "no hold path to a MAC port"
  }
  set port_name [get_full_name [[lindex $worst_path 0] pin]]
}
set port [get_ports $port_name]
if {[llength $port] != 1} {
  error "port $port_name not found"
}

set sdc_copy [file join [file dirname $report] $session.effective.sdc]
write_sdc -no_timestamp $sdc_copy
set reference ""
set source [open $sdc_copy]
foreach line [split [read $source] \n] {
  if {[string match "set_output_delay*-min*" $line] && [string first "\{$port_name\}" $line] >= 0} {
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
  }
}
close $source
if {$reference eq ""} {
  error "no -min output delay with a reference pin on $port_name"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "session    $session"
puts $out "layout     $odb"
puts $out "parasitics $spef"
puts $out "corners    $corners"
puts $out "port       $port_name"
puts $out "reference  $reference"
close $out

set reference_pin [get_pins $reference]
set port_path [find_timing_paths -path_delay min -to $port {*}$at_fast]
if {[llength $port_path] != 1} {
  error "no hold path to $port_name"
}
set slack [get_property [lindex $port_path 0] slack]

# The reference pin's early arrival launches its own hold paths, and its
# late arrival its setup paths
proc launch_arrival {pin delay} {
  set name [get_full_name $pin]
  set text_file [file join [file dirname $::report] $::session.$delay.rpt]
  report_checks -path_delay $delay -through $pin {*}$::at_fast -format full_clock_expanded \
    -digits 2 > $text_file
  set source [open $text_file]
  set text [read $source]
  close $source
  foreach line [split $text \n] {
    set at [string first " $name (" $line]
    if {$at > 0 && [regexp {([-0-9.]+)\s+[\^v]\s*$} [string range $line 0 $at] -> time]} {
      return $time
    }
  }
  error "no $delay path launched at $name"
}
set early [launch_arrival $reference_pin min]
set late  [launch_arrival $reference_pin max]

set out [open $report a]
puts $out "reference early, late, midpoint at fast (ps) [format {%.2f %.2f %.2f} $early $late [expr {($early + $late) / 2}]]"
puts $out "slack_min  [format %.2f $slack]"
close $out
report_checks -path_delay min -to $port {*}$at_fast -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -through $reference_pin {*}$at_fast -format full_clock_expanded \
  -digits 2 >> $report
report_checks -path_delay max -through $reference_pin {*}$at_fast -format full_clock_expanded \
  -digits 2 >> $report

# ----------------------------------------------------------------------------
# Hold cells on the MAC paths
# ----------------------------------------------------------------------------

# Each hold cell on a port's worst hold path is taken out, least delay
# first, while the port's slack stays at the aim. The delay of a cell is
# counted from its input pin to the next cell's, its output wire included.
set aim [expr {[info exists ::env(MAC_AIM_PS)] ? $::env(MAC_AIM_PS) : 10.0}]
set port_count 0
set buffered_ports 0
set cells {}
set removable {}
set lowest ""
foreach mac_port $ports {
  set paths [find_timing_paths -path_delay min -to $mac_port {*}$at_fast]
  if {[llength $paths] != 1} {
    error "no hold path to [get_full_name $mac_port]"
  }
  incr port_count
  set path  [lindex $paths 0]
  set port_slack [get_property $path slack]
  if {$lowest eq "" || $port_slack < $lowest} {
    set lowest $port_slack
  }
  set points [get_property $path points]
  set savings {}
  for {set i 1} {$i < [llength $points] - 1} {incr i} {
    set name [get_full_name [get_property [lindex $points $i] pin]]
    if {![regexp {^(hold\d+)/[^/]+$} $name -> cell]} {
      continue
    }
    set before [get_full_name [get_property [lindex $points [expr {$i - 1}]] pin]]
    if {![string match "$cell/*" $before]} {
      continue
    }
    set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] \
      - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
    lappend savings [list $cell $delay]
    dict set cells $cell 1
  }
  if {[llength $savings] > 0} {
    incr buffered_ports
  }
  set left $port_slack
  foreach saving [lsort -real -index 1 $savings] {
    lassign $saving cell delay
    if {$left - $delay < $aim} {
      break
    }
    set left [expr {$left - $delay}]
    dict set removable $cell 1
  }
}

set out [open $report a]
puts $out ""
puts $out "MAC ports                    $port_count"
puts $out "least MAC hold slack (ps)    [format %.2f $lowest]"
puts $out "ports with hold cells        $buffered_ports"
puts $out "hold cells on MAC paths      [dict size $cells]"
puts $out "removable at an aim of $aim ps [dict size $removable]"
close $out
puts "MAC hold $session: $port_name [format %.2f $slack] ps, reference $reference\
 [format {%.2f %.2f} $early $late],\
 least [format %.2f $lowest] ps, [dict size $cells] hold cells, [dict size $removable] removable at $aim ps"
