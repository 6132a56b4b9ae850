# ============================================================================
# check_floorplan.tcl    Placed level against floorplan and scan targets
# ============================================================================

set design $::env(CHECK_LEVEL)
set def    $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow $design setup.tcl]

read_lefs
read_def $def

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failed 0
set passed 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS %-12s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL %-12s %s" $name $detail]
  }
}

# A check that stops on an error counts as failed
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc centre {box axis} {
  return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [centre [$bterm getBBox] x]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and taps over the rows, fillers left out. Only a partition is held
# to the target, and the top's figure is reported.
check utilization {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_filler [[$inst getMaster] getName]]} {
      set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area [$row getBBox]]}]
  }
  if {$row_area == 0.0} {
    error "no rows"
  }
  set utilization [expr {$cell_area / $row_area}]
  if {[info exists target_utilization]} {
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
      [format "%.1f%% of %.1f um2 of rows, target %.0f%% within %.0f points" \
        [expr {100 * $utilization}] $row_area [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
  } else {
    puts [format "INFO %-12s %.1f%% of %.1f um2 of rows, not judged at this level" \
      utilization [expr {100 * $utilization}] $row_area]
  }
}

# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------

check pin_side {
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set distance [dict create \
      north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set want ""
    foreach {pattern edge} $pin_sides {
      if {[regexp $pattern $name]} {
        set want $edge
        break
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name unplaced"
    } elseif {$want eq ""} {
      lappend faults "$name has no planned side"
    } elseif {$side ne $want} {
      lappend faults "$name on $side, planned $want"
    }
  }
  verdict pin_side [expr {[llength $faults] == 0}] \
    "[llength [$block getBTerms]] ports, [llength $faults] misplaced [lrange $faults 0 2]"
}

check pin_order {
  set faults {}
  foreach bus $ordered_buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string first "$bus\[" [$bterm getName]] == 0} {
        lappend bits [list [bit_index [$bterm getName]] [centre [$bterm getBBox] x]]
      }
    }
    if {[llength $bits] == 0} {
      lappend faults "no $bus"
    }
    set previous -1
    foreach pair [lsort -integer -index 0 $bits] {
      if {[lindex $pair 1] <= $previous} {
        lappend faults "$bus\[[lindex $pair 0]\]"
      }
      set previous [lindex $pair 1]
    }
  }

  # Checked bit i lies between speculative bits i and i + 1
  if {[$block findBTerm "mac_spec_data\[0\]"] ne "NULL"} {
    for {set bit 0} {$bit < $beat_bits - 1} {incr bit} {
      set spec  [port_x "mac_spec_data\[$bit\]"]
      set check [port_x "mac_chk_data\[$bit\]"]
      set next  [port_x "mac_spec_data\[[expr {$bit + 1}]\]"]
      if {$check < $spec || $check > $next} {
        lappend faults "mac_chk_data\[$bit\] apart from its speculative bit"
      }
    }
  }
  verdict pin_order [expr {[llength $faults] == 0}] \
    "[join $ordered_buses {, }] west to east, [llength $faults] out of order [lrange $faults 0 2]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

check macros {
  set faults {}
  set count 0
  set sram_rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    if {![dict exists $macro_orientations $master]} {
      lappend faults "$name is an unplanned $master"
      continue
    }
    if {[$inst getOrient] ni [dict get $macro_orientations $master]} {
      lappend faults "$name placed [$inst getOrient]"
    }
    if {$master ne $sram_master} {
      continue
    }
    lappend sram_rows [[$inst getBBox] yMin]

    # Pin edge towards the cells on the nets that this SRAM alone takes part in
    set box [$inst getBBox]
    set sum 0.0
    set cells 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set others [[$iterm getNet] getITerms]
      if {[llength [lsearch -all -inline -not [lmap other $others {[[$other getInst] getMaster] isBlock}] 0]] > 1} {
        continue
      }
      foreach other $others {
        if {![[[$other getInst] getMaster] isBlock]} {
          set sum [expr {$sum + [centre [[$other getInst] getBBox] x]}]
          incr cells
        }
      }
    }
    set facing [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    if {$cells > 0} {
      set logic [expr {$sum / $cells < [centre $box x] ? "west" : "east"}]
      if {$logic ne $facing} {
        lappend faults "$name faces $facing, its logic lies $logic"
      }
    }
  }
  if {[llength [lsort -unique $sram_rows]] > 1} {
    lappend faults "SRAMs stand in [llength [lsort -unique $sram_rows]] rows"
  }
  set expected [expr {$design eq "fec_rx" ? $sram_count + $lane_count : 0}]
  if {$count != $expected} {
    lappend faults "$count macros, $expected planned"
  }
  verdict macros [expr {[llength $faults] == 0}] "$count macros, [llength $faults] faults [lrange $faults 0 2]"
}

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------

check channels {
  if {$design ne "fec_rx"} {
    puts [format "INFO %-12s no partitions at this level" channels]
  } else {
    set faults {}
    set edges {}
    foreach name $lane_instances {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      lappend edges [list $name [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
    if {[lmap item [lsort -real -index 1 $edges] {lindex $item 0}] ne $lane_instances} {
      lappend faults "lanes not in order west to east"
    }
    set gaps [list [expr {[lindex $edges 0 1] - [microns [$core xMin]]}]]
    for {set k 1} {$k < [llength $edges]} {incr k} {
      lappend gaps [expr {[lindex $edges $k 1] - [lindex $edges [expr {$k - 1}] 2]}]
    }
    lappend gaps [expr {[microns [$core xMax]] - [lindex $edges end 2]}]
    foreach gap $gaps {
      if {$gap <= 0 || $gap > $strip_max_channel} {
        lappend faults [format "channel of %.2f um" $gap]
      }
    }

    # No standard cell in a channel or under a partition, taps and fillers
    # included
    set lane_low  [expr {round(($strip_core_margin + $strip_south_height) * [$block getDbUnitsPerMicron])}]
    set lane_high [lindex [lsort -integer [lmap name $lane_instances {[[$block findInst $name] getBBox] yMax}]] end]
    set lane_boxes [lmap name $lane_instances {[$block findInst $name] getBBox}]
    set in_channel 0
    set under_lane 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set covered 0
      foreach lane_box $lane_boxes {
        if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax]
            && [$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]} {
          set covered 1
        }
      }
      if {$covered} {
        incr under_lane
      } elseif {[$box yMax] > $lane_low && [$box yMin] < $lane_high} {
        incr in_channel
      }
    }
    if {$in_channel > 0} {
      lappend faults "$in_channel cells in channels"
    }
    if {$under_lane > 0} {
      lappend faults "$under_lane cells under partitions"
    }

    # Every channel under a hard placement blockage
    set blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        if {[$box yMin] <= $lane_low && [$box yMax] >= $lane_high} {
          incr blocked
        }
      }
    }
    if {$blocked < [llength $lane_instances] + 1} {
      lappend faults "$blocked channels under hard blockages of [expr {[llength $lane_instances] + 1}]"
    }

    # Keep-out beside each SRAM, to the nearest row or the core edge
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} {
        continue
      }
      set box [$inst getBBox]
      set west_gap [microns [expr {[$box xMin] - [$core xMin]}]]
      set east_gap [microns [expr {[$core xMax] - [$box xMax]}]]
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} {
          continue
        }
        if {[$rbox xMax] <= [$box xMin]} {
          set west_gap [expr {min($west_gap, [microns [expr {[$box xMin] - [$rbox xMax]}]])}]
        }
        if {[$rbox xMin] >= [$box xMax]} {
          set east_gap [expr {min($east_gap, [microns [expr {[$rbox xMin] - [$box xMax]}]])}]
        }
      }
      if {max($west_gap, $east_gap) > $strip_max_channel} {
        lappend faults [format "%s keep-out %.2f um" [$inst getName] [expr {max($west_gap, $east_gap)}]]
      }
    }
    verdict channels [expr {[llength $faults] == 0}] \
      "[join [lmap gap $gaps {format %.2f $gap}] { }] um, [llength $faults] faults [lrange $faults 0 2]"
  }
}

# ----------------------------------------------------------------------------
# Ring seam
# ----------------------------------------------------------------------------

# Strips abut west to east, so each ring_out pin must stand at the height
# and on the layer of its ring_in twin
check ring_seam {
  if {$design ne "fec_rx"} {
    puts [format "INFO %-12s the ring ends at the strip" ring_seam]
  } else {
    set faults {}
    set pairs 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regsub {^ring_in_} $name ring_out_ twin]} {
        continue
      }
      set other [$block findBTerm $twin]
      if {$other eq "NULL"} {
        lappend faults "$twin missing"
        continue
      }
      incr pairs
      set in_pin  [lindex [$bterm getBPins] 0]
      set out_pin [lindex [$other getBPins] 0]
      set in_box  [lindex [$in_pin getBoxes] 0]
      set out_box [lindex [$out_pin getBoxes] 0]
      if {[$in_box yMin] != [$out_box yMin] || [$in_box yMax] != [$out_box yMax]
          || [[$in_box getTechLayer] getName] ne [[$out_box getTechLayer] getName]
          || [$in_box xMin] != [$die xMin] || [$out_box xMax] != [$die xMax]} {
        lappend faults $name
      }
    }
    if {$pairs == 0} {
      lappend faults "no ring ports"
    }
    verdict ring_seam [expr {[llength $faults] == 0}] \
      "$pairs ring pin pairs, [llength $faults] faults [lrange $faults 0 2]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL"}]
}

# Next element of a chain on a net, which is a scan input, a lockup latch,
# a lane scan pin or a scan output port. Buffer and inverter trees that repair put
# on the way are searched breadth first.
proc next_element {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list block $iterm]
      }
      if {[regexp {^(DLL|DHL)} $master]} {
        return [list latch $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follows one chain from a scan input port. Returns its end and flop count.
proc trace_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set length 0
  while {1} {
    lassign [next_element $net] kind object
    switch $kind {
      flop {
        if {[info exists ::visited($object)]} {
          return [list loop $length]
        }
        set ::visited($object) 1
        incr length
        set net [output_net $object]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      port {
        return [list $object $length]
      }
      block {
        return [list "[[$object getInst] getName]/[[$object getMTerm] getName]" $length]
      }
      default {
        return [list open $length]
      }
    }
  }
}

check chains {
  array unset ::visited
  set faults {}
  set lengths {}
  set inputs [bus_bits scan_in]
  set own_first [expr {$design eq "fec_rx" ? $lane_count * $lane_chain_count : 0}]
  foreach port $inputs {
    set index [bit_index $port]
    lassign [trace_chain $port] end length
    if {$index < $own_first} {
      set lane [lindex $lane_instances [expr {$index / $lane_chain_count}]]
      set want "$lane/scan_in\[[expr {$index % $lane_chain_count}]\]"
      if {$end ne $want || $length != 0} {
        lappend faults "$port reaches $end, planned $want"
      }
      set lane_out [[$block findInst $lane] findITerm "scan_out\[[expr {$index % $lane_chain_count}]\]"]
      lassign [next_element [$lane_out getNet]] kind object
      if {$kind ne "port" || $object ne "scan_out\[$index\]"} {
        lappend faults "[$lane_out getName] does not reach scan_out\[$index\]"
      }
      continue
    }
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "$port ends at $end"
    } elseif {$length > $max_chain_length} {
      lappend faults "$port holds $length flops"
    }
  }
  if {[llength $lengths] != $chain_count} {
    lappend faults "[llength $lengths] chains, $chain_count planned"
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
      if {![info exists ::visited($inst)]} {
        set loose $inst
      }
    }
  }
  set stitched [array size ::visited]
  if {$stitched != $flops} {
    lappend faults "[expr {$flops - $stitched}] scan flops off every chain, such as [$loose getName]"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict chains [expr {[llength $faults] == 0}] \
    "[llength $lengths] chains of $flops flops, longest $longest, [llength $faults] faults [lrange $faults 0 2]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's layers must be the plan's, which the sign-off limits also hold,
# and no pin or supply shape may stand above the top layer
check layers {
  set faults {}
  set limits [file join $flow_root signoff $design.limits.toml]
  set source [open $limits]
  set text [read $source]
  close $source
  if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> planned_top]} {
    error "no top_layer in [file tail $limits]"
  }
  if {$max_routing_layer ne $planned_top} {
    lappend faults "flow routes to $max_routing_layer, limits say $planned_top"
  }
  if {$min_routing_layer ne "M1"} {
    lappend faults "flow routes from $min_routing_layer"
  }

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend faults "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  verdict layers [expr {[llength $faults] == 0}] \
    "$min_routing_layer to $max_routing_layer, [llength $faults] faults [lrange $faults 0 2]"
}

# ----------------------------------------------------------------------------
# Aspect
# ----------------------------------------------------------------------------

# The die itself at the top, and at a partition the strip drawn around four of
# it with the planned channels, strip and band
check aspect {
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  if {$design ne "fec_rx"} {
    set width [expr {$lane_count * $width + 2 * $strip_core_margin + 2 * $strip_end_channel
                     + ($lane_count - 1) * $strip_channel}]
    set height [expr {$height + 2 * $strip_core_margin + $strip_south_height
                      + 2 * $strip_lane_gap + $strip_band_height}]
  }
  set ratio [expr {$width / $height}]
  verdict aspect [expr {abs($ratio / $strip_aspect - 1) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.3f:1, planned %.0f:1" $width $height $ratio $strip_aspect]
}

puts "check_floorplan $design: $passed checks passed, $failed failed"
if {$failed > 0} {
  exit 1
}
