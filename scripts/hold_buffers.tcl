# ============================================================================
# hold_buffers.tcl    Hold-buffer area of one level by cause
# ============================================================================

set design $::env(HOLD_LEVEL)
set def    $::env(HOLD_DEF)
source [file join [file dirname [info script]] .. flow $design setup.tcl]

proc stop {message} {
  puts "FAIL hold_buffers $::design: $message"
  exit 1
}

if {![file exists $def]} {
  stop "$def not found"
}

# Budgets in percent of the level's own cell area, by cause
set budgets {
  fec_lane {total 8.0 input 2.5 output 0.0 boundary 1.5 sram 0.0 shift 2.5 other 1.5}
  fec_rx   {total 10.0 input 0.0 output 3.0 boundary 2.0 sram 0.5 shift 3.0 other 1.5}
}
set causes {input output boundary sram shift other}

# Hold repair names its buffers holdN. Delay cells (HB*) serve no purpose
# but delay, such as the MAC port buffers, and count wherever they stand.
set repair_pattern {^hold[0-9]+$}
set delay_pattern  {^HB[0-9]}

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------

read_lefs
read_def $def
foreach lib [liberty_files slow] {
  read_liberty $lib
}
foreach lib [dict get $block_libs slow] {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock gates end paths as registers do
set registers [dict create]
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {[dict size $registers] == 0} {
  stop "no registers found"
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Cells of the level's own, fillers, decaps, taps and macros left out
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[regexp $repair_pattern [$inst getName]] || [regexp $delay_pattern [$master getName]]} {
    lappend hold_buffers $inst
  }
}
if {$cell_area == 0.0} {
  stop "no cells in $def"
}

# ============================================================================
# Path classes
# ============================================================================

# Each net gets the set of classes of the endpoints in its fan-out and of
# the startpoints in its fan-in. Both sets are kept per net, so a cone is
# walked once however many buffers share it.
proc port_class {name side} {
  global design
  if {[regexp {^scan_(in|out)} $name]} {
    return shift
  }
  if {$design eq "fec_lane"} {
    if {[regexp {^rx_data} $name]} {
      return input
    }
    if {[regexp {^(core_|ring_)} $name]} {
      return boundary
    }
  } else {
    if {[regexp {^lane[0-9]_rx_data} $name]} {
      return input
    }
    if {$side eq "end" && [regexp {^(mac_|ring_out_)} $name]} {
      return output
    }
  }
  return port
}

proc block_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::sram_master} {
    return sram
  }
  if {[regexp {^scan_(in|out)} [[$iterm getMTerm] getName]]} {
    return shift
  }
  return boundary
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc endpoints {net} {
  global ends registers
  set name [$net getName]
  if {[dict exists $ends $name]} {
    return [dict get $ends $name]
  }
  dict set ends $name {}
  set classes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes [port_class [$bterm getName] end]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend classes [block_class $iterm]
    } elseif {[dict exists $registers [$inst getName]]} {
      if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
        lappend classes shift
      } else {
        lappend classes register
      }
    } else {
      foreach output [signal_iterms $inst out] {
        lappend classes {*}[endpoints [$output getNet]]
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set ends $name $classes
  return $classes
}

proc startpoints {net} {
  global starts registers
  set name [$net getName]
  if {[dict exists $starts $name]} {
    return [dict get $starts $name]
  }
  dict set starts $name {}
  set classes {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend classes [port_class [$bterm getName] start]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend classes [block_class $iterm]
    } elseif {[dict exists $registers [$inst getName]]} {
      lappend classes register
    } else {
      foreach input [signal_iterms $inst in] {
        lappend classes {*}[startpoints [$input getNet]]
      }
    }
  }
  set classes [lsort -unique $classes]
  dict set starts $name $classes
  return $classes
}

# A buffer on a scan path alone is shift. Otherwise the endpoint decides
# (SRAM, output), then the startpoint (SerDes input), then the partition
# edge on either side.
proc cause {ends starts} {
  set functional [lsearch -all -inline -not -exact $ends shift]
  if {("shift" in $ends && [llength $functional] == 0) || $starts eq "shift"} {
    return shift
  }
  foreach class {sram output} {
    if {$class in $ends} {
      return $class
    }
  }
  if {"input" in $starts} {
    return input
  }
  if {"boundary" in $ends || "boundary" in $starts} {
    return boundary
  }
  return other
}

# ============================================================================
# Hold buffers by cause
# ============================================================================

set ends   [dict create]
set starts [dict create]
set count  [dict create]
set used   [dict create]
foreach cause $causes {
  dict set count $cause 0
  dict set used $cause 0.0
}

set unclassified {}
foreach inst $hold_buffers {
  set inputs  [signal_iterms $inst in]
  set outputs [signal_iterms $inst out]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    lappend unclassified [$inst getName]
    continue
  }
  set to   [endpoints [[lindex $outputs 0] getNet]]
  set from [startpoints [[lindex $inputs 0] getNet]]
  if {[llength $to] == 0 || [llength $from] == 0} {
    lappend unclassified [$inst getName]
    continue
  }
  set cause [cause $to $from]
  dict incr count $cause
  dict set used $cause [expr {[dict get $used $cause] + [area $inst]}]
}

# A buffer whose path has no end or no start can't be put under a cause
if {[llength $unclassified] > 0} {
  stop "[llength $unclassified] hold buffers on no complete path: [lrange $unclassified 0 4]"
}
if {[llength $hold_buffers] == 0} {
  stop "no hold buffer found (no instance named holdN and no delay cell), so the layout predates hold repair or the names have changed"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set budget [dict get $budgets $design]
set total_count 0
set total_area  0.0
puts ""
puts [format "Hold buffers of %s in %s, against %.2f um2 of cells" $design [file tail $def] $cell_area]
puts [format "%-10s %8s %10s %8s %8s  %s" cause buffers area_um2 share plan note]
foreach cause $causes {
  set share [expr {100.0 * [dict get $used $cause] / $cell_area}]
  set plan  [dict get $budget $cause]
  set note  [expr {$share > $plan ? "over plan" : ""}]
  if {$cause eq "other"} {
    set note "[string trim "$note"] taken from the margin"
  }
  puts [format "%-10s %8d %10.2f %7.2f%% %7.1f%%  %s" $cause [dict get $count $cause] \
    [dict get $used $cause] $share $plan [string trim $note]]
  incr total_count [dict get $count $cause]
  set total_area [expr {$total_area + [dict get $used $cause]}]
}
set total_share [expr {100.0 * $total_area / $cell_area}]
set limit [dict get $budget total]
puts [format "%-10s %8d %10.2f %7.2f%% %7.1f%%" total $total_count $total_area $total_share $limit]
puts ""

if {$total_share > $limit} {
  puts [format "FAIL hold_buffers %s: %.2f%% of cell area, budget %.1f%%" $design $total_share $limit]
  exit 1
}
puts [format "PASS hold_buffers %s: %.2f%% of cell area, budget %.1f%%" $design $total_share $limit]
exit 0
