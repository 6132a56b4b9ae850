# ============================================================================
# stitch.tcl    Scan chains stitched by location after global placement
# ============================================================================

# Chains run through every clock domain in a fixed order, rising-edge flops
# of a domain ahead of its falling-edge ones, so that each chain starts in
# the first domain and ends in the last. The shift constraints clock the
# scan ports accordingly. SDFH and SDFL only have QN, so every flop inverts
# the shifted bit; lockup latches do not.

# ============================================================================
# Helpers
# ============================================================================

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, with the number of inversions on the way
proc scan_clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "stitch.tcl: [[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "stitch.tcl: clock net [$net getName] has no driver"
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    set inputs {}
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [regexp {^(CK)?(BUF|INV|HB)} $master -> prefix kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      error "stitch.tcl: the clock of [[$iterm getInst] getName] passes $master"
    }
  }
  error "stitch.tcl: the clock of [[$iterm getInst] getName] reaches no port"
}

# Serpentine over bands about two flop pitches high, so that a run of the
# order is a compact strip
proc scan_serpentine {members} {
  set xs     [lmap member $members {lindex $member 1}]
  set ys     [lmap member $members {lindex $member 2}]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set band   [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $members])))}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap entry $sorted {lindex $entry 0}]
}

proc scan_output_net {inst} {
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# A lockup latch on the clock net of the flop that launches into it, placed
# beside that flop for the legalizer
proc scan_lockup {master name launch data} {
  set block [$launch getBlock]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out   [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# ============================================================================
# Stitch
# ============================================================================

# Runs in a scope of its own, so the calling script's variables stay as they are
apply {{} {
  # Scan port bits and domain order of each level
  set plans {
    fec_lane { bits {0 11}  domains {lane_clk core_clk ring_clk} }
    fec_rx   { bits {48 63} domains {core_clk ring_clk} }
  }
  set max_length   400
  set first_stages {*_sync.stage1*}
  set lockup_rise  DLLx1_ASAP7_75t_L
  set lockup_fall  DHLx1_ASAP7_75t_L

  set block [ord::get_db_block]
  set top   [$block getName]
  if {![dict exists $plans $top]} {
    error "stitch.tcl: no chain plan for $top"
  }
  lassign [dict get $plans $top bits] low high
  set domains [dict get $plans $top domains]
  set count   [expr {$high - $low + 1}]

  # --------------------------------------------------------------------------
  # Flops by domain and edge
  # --------------------------------------------------------------------------

  set groups [dict create]
  set flops  0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "stitch.tcl: [$inst getName] is not placed"
    }
    lassign [scan_clock_root [$inst findITerm CLK]] domain inverted
    if {$domain ni $domains} {
      error "stitch.tcl: [$inst getName] is clocked by $domain, which the chain plan lacks"
    }
    set rising [expr {($edge eq "H") != $inverted}]
    lassign [$inst getLocation] x y
    dict lappend groups [list $domain [expr {$rising ? "rise" : "fall"}]] [list $inst $x $y]
    incr flops
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------

  # Each group is cut into one run a chain, in order of place, so that every
  # chain holds a strip of every group. Remainders go round the chains, and
  # lengths differ by one at most.
  set chains [lrepeat $count {}]
  set spare  0
  foreach domain $domains {
    foreach edge {rise fall} {
      set key [list $domain $edge]
      if {![dict exists $groups $key]} {
        continue
      }
      set order [scan_serpentine [dict get $groups $key]]
      set base  [expr {[llength $order] / $count}]
      set extra [expr {[llength $order] % $count}]
      set start 0
      for {set step 0} {$step < $count} {incr step} {
        set chain [expr {($spare + $step) % $count}]
        set size  [expr {$base + ($step < $extra)}]
        set run   [lrange $order $start [expr {$start + $size - 1}]]
        lset chains $chain [concat [lindex $chains $chain] [lmap inst $run {list $inst $domain $edge}]]
        incr start $size
      }
      set spare [expr {($spare + $extra) % $count}]
    }
  }

  # No run of a chain may end on a synchronizer's first stage, whose output
  # may feed only the second. A run's last flop feeds a lockup latch or the
  # scan output, which scan_enable does not cut, so the nearest earlier flop
  # of the run moves behind it.
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    for {set end $last} {$end >= 0} {incr end -1} {
      lassign [lindex $members $end] inst domain edge
      if {$end < $last} {
        lassign [lindex $members [expr {$end + 1}]] - next_domain next_edge
        if {$next_domain eq $domain && $next_edge eq $edge} {
          continue
        }
      }
      if {![string match $first_stages [$inst getName]]} {
        continue
      }
      set moved -1
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $members $index] other other_domain other_edge
        if {$other_domain ne $domain || $other_edge ne $edge} {
          break
        }
        if {![string match $first_stages [$other getName]]} {
          set moved $index
          break
        }
      }
      if {$moved < 0} {
        error "stitch.tcl: a run of chain [expr {$low + $chain}] can only end on [$inst getName]"
      }
      set members [concat [lrange $members 0 [expr {$moved - 1}]] \
        [lrange $members [expr {$moved + 1}] $end] [list [lindex $members $moved]] \
        [lrange $members [expr {$end + 1}] end]]
    }
    lset chains $chain $members
  }

  # --------------------------------------------------------------------------
  # Wiring
  # --------------------------------------------------------------------------

  set report  {}
  set lockups 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit     [expr {$low + $chain}]
    set members [lindex $chains $chain]
    if {[llength $members] == 0} {
      error "stitch.tcl: chain $bit is empty"
    }
    if {[llength $members] > $max_length} {
      error "stitch.tcl: chain $bit holds [llength $members] flops, over $max_length"
    }
    if {[lindex $members 0 1] ne [lindex $domains 0] || [lindex $members end 1] ne [lindex $domains end]} {
      error "stitch.tcl: chain $bit does not run from [lindex $domains 0] to [lindex $domains end]"
    }

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "stitch.tcl: no port scan_in\[$bit\]"
    }
    set data     [$scan_in getNet]
    set latches  0
    set previous {}
    foreach member $members {
      lassign $member inst domain edge
      if {[llength $previous]} {
        lassign $previous launch launch_domain launch_edge
        set name "scan_lockup_${bit}_$latches"
        # A rising launch into another domain or a falling flop waits for the
        # launching clock's low phase, so the next flop takes the old bit.
        # A falling launch into another domain's falling flop waits for the
        # high phase. A falling launch into a rising flop is already half a
        # cycle apart.
        if {$launch_edge eq "rise" && ($launch_domain ne $domain || $edge eq "fall")} {
          set data [scan_lockup $lockup_rise $name $launch $data]
          incr latches
        } elseif {$launch_edge eq "fall" && $edge eq "fall" && $launch_domain ne $domain} {
          set data [scan_lockup $lockup_fall $name $launch $data]
          incr latches
        }
      }
      [$inst findITerm SI] connect $data
      set data     [scan_output_net $inst]
      set previous $member
    }

    # scan_out leaves its tie cell for the chain's last output
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_out eq "NULL"} {
      error "stitch.tcl: no port scan_out\[$bit\]"
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $data

    incr lockups $latches
    set path {}
    foreach member $members {
      if {[lindex $path end] ne [lindex $member 1]} {
        lappend path [lindex $member 1]
      }
    }
    lappend report [format "%-5d %-5d %-7d %-28s %s %s" $bit [llength $members] $latches \
      [join $path ,] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------

  # One line a chain, read by the shift simulation for the expected lengths
  set folder [expr {[info exists ::report_dir] ? $::report_dir : "."}]
  set file [open [file join $folder scan_chains.rpt] w]
  puts $file "# chain flops lockups domains first last"
  puts $file [join $report \n]
  close $file

  puts "stitch.tcl: $flops flops in $count chains, $lockups lockup latches"
}}
