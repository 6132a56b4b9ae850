# ============================================================================
# checks.tcl    Stage checks that stop the flow
# ============================================================================

# Constraints are read with ideal clocks until the tree is built. A warning
# while reading, such as a name that matches nothing, stops the flow.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading [file tail $sdc]: [lindex $warnings 0]"
  }
}

# Every warning of check_setup stops the flow, unconstrained endpoints first
proc check_constraints {report} {
  tee -variable endpoints [list check_setup -verbose -unconstrained_endpoints]
  tee -variable all [list check_setup -verbose]
  set file [open $report w]
  puts $file $all
  close $file

  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $endpoints -> unconstrained
  puts "unconstrained endpoints: $unconstrained"
  if {$unconstrained > 0 || [regexp {[Ww]arning} $endpoints]} {
    error "unconstrained endpoints, see [file tail $report]"
  }
  # Static and asynchronous ports carry set_max_delay instead of a port
  # delay, so their missing-delay lists are expected. Their paths still end
  # at endpoints that the check above counts.
  set other {}
  foreach line [split $all "\n"] {
    if {[regexp {[Ww]arning} $line] && ![regexp {ports? missing set_(input|output)_delay} $line]} {
      lappend other $line
    }
  }
  if {[llength $other] > 0} {
    error "check_setup is not clean, see [file tail $report]"
  }
}

# Supply pins of every instance on VDD and VSS, and each supply net joined
proc check_supplies {report} {
  set block [ord::get_db_block]
  set faults {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend faults "supply net $name missing"
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER   { set want VDD }
        GROUND  { set want VSS }
        default { continue }
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not on $want"
      }
    }
  }

  foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
      lappend faults "$name grid: $message"
    }
  }

  set file [open $report w]
  puts $file [join $faults \n]
  close $file
  puts "supply faults: [llength $faults]"
  if {[llength $faults] > 0} {
    error "supplies not connected: [lindex $faults 0]"
  }
}

# Macros fixed, inside the core, on the grid, in an allowed orientation and
# apart from each other. orientations maps a master to its allowed list.
proc check_macros {expected orientations report} {
  set block [ord::get_db_block]
  set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni [dict get $orientations $master]} {
      lappend faults "$name is placed [$inst getOrient]"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] != $expected} {
    lappend faults "[llength $macros] macros where $expected are planned"
  }

  set file [open $report w]
  puts $file [join $faults \n]
  close $file
  puts "macros: [llength $macros], faults: [llength $faults]"
  if {[llength $faults] > 0} {
    error "illegal macros: [lindex $faults 0]"
  }
}

proc check_legal_placement {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "placement is not legal: $message"
  }
}

proc is_filler {name} {
  foreach pattern $::filler_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Slack at the loaded corner on the parasitics in hand, and area and
# utilization without fillers
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set die [$block getDieArea]

  set corner_slacks {}
  if {[llength $::loaded_corners] > 1} {
    foreach corner $::loaded_corners {
      lappend corner_slacks \
        setup_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]] \
        setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -max]] \
        hold_wns_${corner}_ps  [format %.1f [sta::worst_slack -corner $corner -min]] \
        hold_tns_${corner}_ps  [format %.1f [sta::total_negative_slack -corner $corner -min]]
    }
  }

  set file [open [file join $::report_dir $stage.rpt] w]
  foreach {key value} [concat [list \
      setup_wns_ps   [format %.1f [sta::worst_slack -max]] \
      setup_tns_ps   [format %.1f [sta::total_negative_slack -max]] \
      hold_wns_ps    [format %.1f [sta::worst_slack -min]] \
      hold_tns_ps    [format %.1f [sta::total_negative_slack -min]] \
      die_um         [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] \
      core_area_um2  [format %.1f $core_area] \
      cell_area_um2  [format %.1f $cell_area] \
      macro_area_um2 [format %.1f $macro_area] \
      utilization    [format %.3f [expr {($cell_area + $macro_area) / $core_area}]] \
      hold_buffers   $hold_count \
      hold_area_pct  [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
      instances      [llength [$block getInsts]]] $corner_slacks] {
    puts $file [format "%-20s %s" $key $value]
    puts [format "%-20s %s" $key $value]
  }
  close $file
  report_checks -path_delay max -group_path_count 5 > [file join $::report_dir $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 5 > [file join $::report_dir $stage.hold.rpt]
}

# Every port has a placed pin
proc check_pins {report} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]] > 0} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend faults "[$bterm getName] has no pin"
    }
  }
  set file [open $report w]
  puts $file [join $faults \n]
  close $file
  if {[llength $faults] > 0} {
    error "[llength $faults] ports unplaced, such as [lindex $faults 0]"
  }
}

# No marker left by the router, and no antenna violation on the routed wires
proc check_routed {drc_report antenna_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "router markers: $markers, antenna violations: $antennas"
  if {$markers > 0 || $antennas > 0} {
    error "routing is not clean: $markers markers, $antennas antenna violations"
  }
}

# Hold of the scan inputs at the fast corner on the parasitics in hand: the
# worst, how many lie below zero and below 5 ps, and the skew report's
# figure of each clock. The flow's constraints leave scan_enable free, so
# the shift paths are timed in func mode.
proc report_scan_hold {stage} {
  set slacks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {[string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  set below_zero 0
  set below_five 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr below_zero
    }
    if {$slack < 5.0} {
      incr below_five
    }
  }
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  set file [open [file join $::report_dir $stage.scan_hold.rpt] w]
  foreach {key value} [list \
      scan_inputs      [llength $slacks] \
      worst_hold_ps    [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] \
      below_0_ps       $below_zero \
      below_5_ps       $below_five] {
    puts $file [format "%-20s %s" $key $value]
    puts [format "scan hold %-20s %s" $key $value]
  }
  close $file
}
