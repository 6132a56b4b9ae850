# ============================================================================
# reorder.tcl    Scan hops ordered again on the built clock tree
# ============================================================================

# The chains are stitched by location after global placement, before the
# clock tree exists, so a hop can capture on a clock that arrives later than
# its launch clock, and a hop between clock leaves loses to the derates on
# the tree that its two clocks do not share. Once the tree is built, the
# flops of each run (the flops of one chain in one domain and edge) are put
# in order again: the first flop's leaf, then each time the leaf whose hop
# loses least, and the last flop's leaf, with the nearest flop next inside
# a leaf. Each run keeps its members, its first and its last flop, so the
# chain count and lengths, the domain and edge order, the lockup latches,
# the scan ports and the synchronizer rule of the stitch stay as they were.

# Runs in a scope of its own, so the calling script's variables stay as they are
apply {{} {
  # Leaves whose hops lose within this of the least count as equal, and the
  # nearest of them comes next. At zero skew a hop holds by about 13 ps at
  # the fast corner, so a step of 2 ps costs little of it.
  set step_ps 2.0
  # A hop that loses more than this against one within a leaf is counted
  set threshold_ps 3.0

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # The element that drives a net, through the buffers and the inverter
  # pairs of repair: a flop, a lockup latch or a scan input port
  proc reorder_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} {
        return [list open {}]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list open {}]
      }
      set cell   [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^SDF[HL]x} $master]} {
        return [list flop $cell]
      }
      if {[regexp {^D[HL]Lx} $master]} {
        return [list latch $cell]
      }
      if {![regexp {^(BUF|HB|INV)} $master]} {
        return [list other $cell]
      }
      set net [[$cell findITerm A] getNet]
    }
    return [list open {}]
  }

  # --------------------------------------------------------------------------
  # Chains as stitched
  # --------------------------------------------------------------------------

  # Successor of each element, keyed by the instance or the port name
  set next [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      set pin SI
      incr flop_count
    } elseif {[regexp {^D[HL]Lx} $master] && [string match scan_lockup_* [$inst getName]]} {
      set pin D
    } else {
      continue
    }
    lassign [reorder_source [[$inst findITerm $pin] getNet]] kind source
    if {$kind ni {flop latch port}} {
      error "reorder.tcl: the scan input of [$inst getName] comes from $kind $source"
    }
    set key [expr {$kind eq "port" ? $source : [$source getName]}]
    if {[dict exists $next $key]} {
      error "reorder.tcl: $key feeds both [dict get $next $key] and [$inst getName]"
    }
    dict set next $key [$inst getName]
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set members {}
    set key [$bterm getName]
    while {[dict exists $next $key]} {
      set key [dict get $next $key]
      lappend members [$block findInst $key]
      if {[llength $members] > 1000} {
        error "reorder.tcl: chain $bit does not end"
      }
    }
    # A scan port of the top that passes into a partition has no flop here
    if {[llength $members] == 0} {
      continue
    }
    lassign [reorder_source [[$block findBTerm "scan_out\[$bit\]"] getNet]] kind last
    if {$kind ni {flop latch} || [llength $members] == 0 || $last ne [lindex $members end]} {
      error "reorder.tcl: chain $bit does not end at its scan output"
    }
    lappend chains [list $bit $members]
  }
  set chained 0
  foreach chain $chains {
    foreach member [lindex $chain 1] {
      if {[regexp {^SDF} [[$member getMaster] getName]]} {
        incr chained
      }
    }
  }
  if {$chained != $flop_count} {
    error "reorder.tcl: $chained of $flop_count scan flops lie on a chain"
  }

  # --------------------------------------------------------------------------
  # Runs, arrivals and the new order
  # --------------------------------------------------------------------------

  # Early arrival of the active edge at a flop's clock pin, over the loaded
  # corners, which is the fast corner's
  proc reorder_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival]} {
      error "reorder.tcl: [$inst getName]/CLK has no $edge arrival"
    }
    return $arrival
  }

  proc reorder_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  # The clock tree above a flop: the cells that drive its clock, from the
  # root down, each with the early arrival at its output
  proc reorder_tree_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set pin  [get_pins [$cell getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival]} {
        set arrival [get_property $pin arrival_min_fall]
      }
      set path [linsert $path 0 [list [$cell getName] $arrival]]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm CLK] getNet]
      } else {
        set net [[$cell findITerm A] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
    }
    return $path
  }

  # Estimated hold lost by a hop against one within a leaf: how much later
  # the capture clock arrives late than the launch clock arrives early,
  # less the pessimism of their common tree. The constraints derate delays
  # by 5% each way, so a late arrival is 1.05 / 0.95 of an early one.
  proc reorder_cost {launch capture} {
    set ratio [expr {1.05 / 0.95}]
    set common 0.0
    foreach a [dict get $::reorder_paths $launch] b [dict get $::reorder_paths $capture] {
      if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
        break
      }
      set common [lindex $a 1]
    }
    set early_launch  [dict get $::reorder_arrivals $launch]
    set early_capture [dict get $::reorder_arrivals $capture]
    return [expr {$ratio * $early_capture - $early_launch - ($ratio - 1.0) * $common}]
  }

  # Flops of one leaf in order of place, nearest next, from a flop given
  proc reorder_walk {from members} {
    set order {}
    set here $from
    while {[llength $members]} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $members]} {incr index} {
        set distance [reorder_distance $here [lindex $members $index]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      set here [lindex $members $best]
      lappend order $here
      set members [lreplace $members $best $best]
    }
    return $order
  }

  # Order of a run: the first flop's leaf, then the other leaves by least
  # loss, and the last flop's leaf, ending on the last flop
  proc reorder_run {run step} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    if {[llength $run] < 3} {
      return $run
    }
    set leaves [dict create]
    foreach inst [lrange $run 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set first_leaf [[$first findITerm CLK] getNet]
    set last_leaf  [[$last findITerm CLK] getNet]
    set order [list $first]
    if {[dict exists $leaves $first_leaf] && $first_leaf ne $last_leaf} {
      lappend order {*}[reorder_walk $first [dict get $leaves $first_leaf]]
      dict unset leaves $first_leaf
    }
    set tail {}
    if {[dict exists $leaves $last_leaf]} {
      set tail [dict get $leaves $last_leaf]
      dict unset leaves $last_leaf
    }
    # Each next leaf is one that loses least against the flop reached, and
    # of those within the step, the nearest
    while {[dict size $leaves]} {
      set here [lindex $order end]
      set costs [dict create]
      dict for {leaf members} $leaves {
        dict set costs $leaf [reorder_cost $here [lindex $members 0]]
      }
      set least [tcl::mathfunc::min {*}[dict values $costs]]
      set best {}
      set best_distance 1e30
      dict for {leaf cost} $costs {
        if {$cost > $least + $step} {
          continue
        }
        foreach inst [dict get $leaves $leaf] {
          set distance [reorder_distance $here $inst]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
          }
        }
      }
      lappend order {*}[reorder_walk $here [dict get $leaves $best]]
      dict unset leaves $best
    }
    # The last leaf is walked back from the last flop, so that the run
    # ends on it
    set back [reorder_walk $last $tail]
    lappend order {*}[lreverse $back] $last
    return $order
  }

  # Hops of an order that lose more than a threshold of estimated hold, the
  # worst loss in ps, hops between leaves, and the order's length in um
  proc reorder_measure {order units} {
    set late 0
    set worst 0.0
    set crossings 0
    set length 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set launch  [lindex $order [expr {$index - 1}]]
      set capture [lindex $order $index]
      set cost [reorder_cost $launch $capture]
      if {$cost > $::reorder_threshold_ps} {
        incr late
      }
      set worst [expr {max($worst, $cost)}]
      if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
        incr crossings
      }
      incr length [reorder_distance $launch $capture]
    }
    return [list $late $worst $crossings [expr {double($length) / $units}]]
  }

  # Arrivals and tree paths of every chained flop, read once before any
  # scan input moves
  set ::reorder_arrivals [dict create]
  set ::reorder_paths [dict create]
  set ::reorder_threshold_ps $threshold_ps
  foreach chain $chains {
    foreach member [lindex $chain 1] {
      if {[regexp {^SDF} [[$member getMaster] getName]]} {
        dict set ::reorder_arrivals $member [reorder_arrival $member]
        dict set ::reorder_paths $member [reorder_tree_path $member]
      }
    }
  }

  set report {}
  set totals [dict create hops 0 late_before 0 late_after 0 cross_before 0 cross_after 0 \
    length_before 0.0 length_after 0.0]
  set worst_before -1e30
  set worst_after -1e30
  set stale_nets {}
  foreach chain $chains {
    lassign $chain bit members
    # Runs: flops of one domain and edge between lockup latches or changes
    set runs {}
    set run {}
    set run_key {}
    foreach member $members {
      set master [[$member getMaster] getName]
      if {[regexp {^D[HL]Lx} $master]} {
        if {[llength $run]} {
          lappend runs $run
        }
        set run {}
        set run_key {}
        continue
      }
      lassign [clock_source [[$member findITerm CLK] getNet]] root inverted
      set rising [expr {[string match SDFH* $master] != $inverted}]
      set key [list $root $rising]
      if {$key ne $run_key && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set run_key $key
      lappend run $member
    }
    if {[llength $run]} {
      lappend runs $run
    }

    foreach run $runs {
      set order [reorder_run $run $step_ps]
      if {[lsort $order] ne [lsort $run] || [lindex $order 0] ne [lindex $run 0]
          || [lindex $order end] ne [lindex $run end]} {
        error "reorder.tcl: the new order of a run of chain $bit lost or moved an end"
      }
      lassign [reorder_measure $run $units] late_before worst_run_before cross_before length_before
      lassign [reorder_measure $order $units] late_after worst_run_after cross_after length_after
      dict incr totals hops [expr {[llength $run] - 1}]
      foreach {key value} [list late_before $late_before late_after $late_after \
          cross_before $cross_before cross_after $cross_after] {
        dict incr totals $key $value
      }
      dict set totals length_before [expr {[dict get $totals length_before] + $length_before}]
      dict set totals length_after [expr {[dict get $totals length_after] + $length_after}]
      set worst_before [expr {max($worst_before, $worst_run_before)}]
      set worst_after [expr {max($worst_after, $worst_run_after)}]
      lassign [clock_source [[[lindex $run 0] findITerm CLK] getNet]] root inverted
      set edge [expr {[string match SDFH* [[[lindex $run 0] getMaster] getName]] != $inverted ? "rise" : "fall"}]
      lappend report [format "%-5d %-10s %-4s %5d %6d %6d %6d %6d %7.1f %7.1f %8.1f %8.1f" $bit $root $edge \
        [llength $run] $cross_before $cross_after $late_before $late_after $worst_run_before \
        $worst_run_after $length_before $length_after]

      # Each flop after the first takes its scan input from the QN of the
      # flop before it in the new order
      for {set index 1} {$index < [llength $order]} {incr index} {
        set launch  [lindex $order [expr {$index - 1}]]
        set capture [lindex $order $index]
        set source  [[$launch findITerm QN] getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block "[$launch getName]_scan"]
          [$launch findITerm QN] connect $source
        }
        set si [$capture findITerm SI]
        set old [$si getNet]
        if {$old eq $source} {
          continue
        }
        $si disconnect
        $si connect $source
        lappend stale_nets $old
      }
    }
  }

  # --------------------------------------------------------------------------
  # Repair cells left without a load
  # --------------------------------------------------------------------------

  set removed 0
  while {[llength $stale_nets]} {
    set net [lindex $stale_nets 0]
    set stale_nets [lrange $stale_nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "" } {
      odb::dbNet_destroy $net
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend stale_nets $input
    }
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------

  set folder [expr {[info exists ::report_dir] ? $::report_dir : "."}]
  set file [open [file join $folder scan_reorder.rpt] w]
  puts $file "# Scan hops ordered on the clock tree. Cross: hops between clock leaves."
  puts $file "# Loss: estimated hold lost against a hop within a leaf (early arrivals at"
  puts $file "# the fast corner, derated late for the capture, common tree credited);"
  puts $file "# lossy hops lose more than $threshold_ps ps. Lengths are Manhattan, um."
  puts $file "# chain domain  edge flops  cross  cross  lossy  lossy    loss    loss   length   length"
  puts $file "#                           before after  before after   before   after   before    after"
  puts $file [join $report \n]
  set summary [format "%d chains, %d hops; between leaves %d before, %d after; losing over %.0f ps %d\
    before, %d after; worst loss %.1f ps before, %.1f after; chain length %.0f um before, %.0f after;\
    %d repair cells removed" [llength $chains] [dict get $totals hops] [dict get $totals cross_before] \
    [dict get $totals cross_after] $threshold_ps [dict get $totals late_before] [dict get $totals late_after] \
    $worst_before $worst_after [dict get $totals length_before] [dict get $totals length_after] $removed]
  puts $file "# total: $summary"
  close $file
  puts "reorder.tcl: $summary"
}}
