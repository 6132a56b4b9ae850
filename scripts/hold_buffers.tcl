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

# Budgets in percent of the level's own cell area, by line of the plan
set budgets {
  fec_lane {total 8.0 input 2.5 output 0.0 boundary 1.5 sram 0.0 shift 2.5 margin 1.5}
  fec_rx   {total 10.0 input 0.0 output 3.0 boundary 2.0 sram 0.5 shift 3.0 margin 1.5}
}

# Cause and the budget line it draws on. The MAC port delay cells and any
# other hold cell at an output port share the output line, and hold cells
# inside one clock domain take the margin. Unclassified cells have no line.
set causes {
  input        input
  boundary     boundary
  sram         sram
  shift        shift
  mac_delay    output
  output       output
  internal     margin
  unclassified {}
}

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

# Clock gates end paths as registers do. Each register is keyed to the
# clock port at the root of its clock pin, or to "unknown" where the trace
# stops, so a path between two registers can tell whether it crosses.
set registers [dict create]
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
  set inst   [sta::sta_to_db_inst $cell]
  set domain unknown
  set clock  [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set source [lindex [clock_source [$clock getNet]] 0]
    if {$source ne ""} {
      set domain $source
    }
  }
  dict set registers [$inst getName] $domain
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
        lappend classes register/[dict get $registers [$inst getName]]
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
      lappend classes register/[dict get $registers [$inst getName]]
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
# (SRAM, output), then the startpoint (SerDes input, SRAM), then the
# partition edge on either side. What is left is internal only between
# registers of one clock, and unclassified otherwise (an unnamed port, a
# crossing or a clock the trace lost).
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
  foreach class {input sram} {
    if {$class in $starts} {
      return $class
    }
  }
  if {"boundary" in $ends || "boundary" in $starts} {
    return boundary
  }
  set domains [lsort -unique [concat $functional $starts]]
  if {[llength $domains] == 1 && [string match register/* $domains] && $domains ne "register/unknown"} {
    return internal
  }
  return unclassified
}

# ============================================================================
# Hold buffers by cause
# ============================================================================

set ends   [dict create]
set starts [dict create]
set count  [dict create]
set used   [dict create]
foreach cause [dict keys $causes] {
  dict set count $cause 0
  dict set used $cause 0.0
}

# Delay cells that drive a MAC port are the port buffers placement swapped
# in, whatever the path behind them
proc drives_mac_port {inst net} {
  if {![regexp $::delay_pattern [[$inst getMaster] getName]]} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match mac_* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

set untraced  {}
set unmatched {}
foreach inst $hold_buffers {
  set inputs  [signal_iterms $inst in]
  set outputs [signal_iterms $inst out]
  set cause   unclassified
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    lappend untraced "[$inst getName] ([llength $inputs] inputs, [llength $outputs] outputs)"
  } elseif {[drives_mac_port $inst [[lindex $outputs 0] getNet]]} {
    set cause mac_delay
  } else {
    set to   [endpoints [[lindex $outputs 0] getNet]]
    set from [startpoints [[lindex $inputs 0] getNet]]
    if {[llength $to] == 0 || [llength $from] == 0} {
      lappend untraced "[$inst getName] (no [expr {[llength $to] == 0 ? "end" : "start"}])"
    } else {
      set cause [cause $to $from]
      if {$cause eq "unclassified"} {
        lappend unmatched "[$inst getName] (from $from to $to)"
      }
    }
  }
  dict incr count $cause
  dict set used $cause [expr {[dict get $used $cause] + [area $inst]}]
}

if {[llength $hold_buffers] == 0} {
  stop "no hold buffer found (no instance named holdN and no delay cell), so the layout predates hold repair or the names have changed"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Share of each budget line, for the plan note
set budget     [dict get $budgets $design]
set line_share [dict create]
dict for {cause line} $causes {
  if {$line ne ""} {
    set share [expr {100.0 * [dict get $used $cause] / $cell_area}]
    if {[dict exists $line_share $line]} {
      set share [expr {$share + [dict get $line_share $line]}]
    }
    dict set line_share $line $share
  }
}

# One row a cause, a shared line's budget shown on its first cause
set rows        {}
set shown       {}
set total_count 0
set total_area  0.0
dict for {cause line} $causes {
  set share [expr {100.0 * [dict get $used $cause] / $cell_area}]
  set note  ""
  if {$line eq ""} {
    set plan none
    if {[llength $untraced] > 0} {
      set note "[llength $untraced] on no path"
    }
  } elseif {$line in $shown} {
    set plan shared
  } else {
    lappend shown $line
    set plan [format "%.1f%%" [dict get $budget $line]]
    if {[dict get $line_share $line] > [dict get $budget $line]} {
      set note "over plan"
    }
  }
  lappend rows [list $cause [dict get $count $cause] [format "%.2f" [dict get $used $cause]] \
    [format "%.2f%%" $share] $plan $note]
  incr total_count [dict get $count $cause]
  set total_area [expr {$total_area + [dict get $used $cause]}]
}
set total_share [expr {100.0 * $total_area / $cell_area}]
set limit       [dict get $budget total]
lappend rows [list total $total_count [format "%.2f" $total_area] [format "%.2f%%" $total_share] \
  [format "%.1f%%" $limit] [expr {$total_share > $limit ? "over budget" : ""}]]

set layout {%-12s %6s %9s %7s %7s  %s}
puts ""
puts [format "Hold buffers of %s in %s, against %.2f um2 of cells" $design [file tail $def] $cell_area]
puts [format $layout cause cells area_um2 share budget note]
foreach row $rows {
  puts [string trimright [format $layout {*}$row]]
}
puts ""
foreach item [concat $untraced $unmatched] {
  puts "unclassified cell $item"
}

# Table as reStructuredText for the hold-buffer report
if {[info exists ::env(HOLD_RST)] && $::env(HOLD_RST) ne ""} {
  set rst    [open $::env(HOLD_RST) w]
  set header {cause cells {area (um2)} share budget note}
  set widths {}
  foreach column {0 1 2 3 4 5} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule   [join [lmap width $widths {string repeat = $width}]]
  set format [join [lmap width $widths {format "%%-%ds" $width}]]
  puts $rst ".. table:: hold cells of $design by cause, share of [format %.2f $cell_area] um2 of cells"
  puts $rst ""
  foreach line [list $rule [format $format {*}$header] $rule] {
    puts $rst "   [string trimright $line]"
  }
  foreach row $rows {
    puts $rst "   [string trimright [format $format {*}$row]]"
  }
  puts $rst "   $rule"
  close $rst
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A buffer whose path has no end or no start can't be put under a cause
if {[llength $untraced] > 0} {
  stop "[llength $untraced] hold buffers on no complete path: [lrange $untraced 0 4]"
}
set verdict [expr {$total_share > $limit ? "FAIL" : "PASS"}]
puts [format "%s hold_buffers %s: %.2f%% of cell area, budget %.1f%%" $verdict $design $total_share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
