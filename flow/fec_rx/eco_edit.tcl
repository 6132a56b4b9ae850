# ============================================================================
# eco_edit.tcl    Logic patch, placement, clock leaves and scan
# ============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

read_views slow
read_db [file join $base_dir final.odb]
run_hook

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Logic patch
# ============================================================================

set before [net_snapshot]
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}

source $eco_patch

# Fillers leave the rows while new cells are placed, and return before
# detailed routing
remove_fillers

set new_insts {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    continue
  }
  lappend new_insts $inst
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "eco_edit: [llength $new_insts] new cells, [llength $new_flops] new flops"
if {[llength $new_flops] == 0} {
  error "eco_edit: the patch adds no flop"
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the centre of the placed cells that it connects
# to, in passes, so that cells reached only through other new cells follow.
# What is still unplaced goes to the centre of the ring node.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getITermCount] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$cell getLocation]
      }
    }
  }
  return $points
}

set anchor_x 0
set anchor_y 0
set anchor_count 0
foreach inst [$block getInsts] {
  if {[string match $eco_anchor_pattern [$inst getName]] && [dict exists $base_insts [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
    incr anchor_count
  }
}
if {$anchor_count == 0} {
  error "eco_edit: no cell matches $eco_anchor_pattern"
}
set anchor_x [expr {$anchor_x / $anchor_count}]
set anchor_y [expr {$anchor_y / $anchor_count}]

for {set pass 0} {$pass < $eco_centroid_passes} {incr pass} {
  set locations {}
  foreach inst $new_insts {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend locations $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
  foreach {inst x y} $locations {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
  }
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    dict set base_cells [$inst getName] 1
  }
}
set file [open [file join $report_dir base_cells.txt] w]
puts $file [join [dict keys $base_cells] \n]
close $file

proc place_new_cells {} {
  set held [hold_base_cells $::base_cells]
  detailed_placement
  release_cells $held
}

place_new_cells

# ============================================================================
# Clock leaves
# ============================================================================

# New flops are clustered by place, a dozen a cluster in columns across
# the band, and each cluster gets a leaf buffer of its own beside the
# nearest core clock leaf, driven from that leaf's parent net, so that its
# arrival matches the tree's. Clusters in rows, 50 um wide, took the leaf
# slew to 51 ps against 28 ps on the 1.0 tree.
proc flop_centre {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# A leaf behind a clock gate is left out, since the new flops are not
# gated, and its clock still traces to core_clk through the gate
proc gated_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set core_leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]] || ![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[lindex [clock_source $output] 0] eq "core_clk" && [lindex [clock_source $output] 1] == 0
      && ![gated_clock $output]} {
    lappend core_leaves $inst
  }
}
if {[llength $core_leaves] == 0} {
  error "eco_edit: no core clock leaf buffer found"
}

set keyed {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lappend keyed [list $flop $x $y]
}
set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
set cluster_count [expr {([llength $ordered] + $eco_leaf_size - 1) / $eco_leaf_size}]
set leaf_report {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set flops [lrange $ordered [expr {$cluster * $eco_leaf_size}] [expr {($cluster + 1) * $eco_leaf_size - 1}]]
  lassign [flop_centre $flops] centre_x centre_y

  set nearest {}
  set nearest_distance 1e30
  foreach leaf $core_leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }

  set name eco_clkbuf_leaf_$cluster
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block eco_clknet_leaf_$cluster]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend leaf_report [format "%-20s %-22s %3d flops beside %s" $name [[$nearest getMaster] getName] \
    [llength $flops] [$nearest getName]]
}

# ============================================================================
# Scan
# ============================================================================

# A scan input traced back through buffers and the inverter pairs of
# repair to the flop or latch that launches into it, or to the scan port
proc scan_trace {net} {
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

# Chain of each 1.0 scan flop, found from its scan input port
set previous [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $base_insts [$inst getName]] && [regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set previous $inst [scan_trace [[$inst findITerm SI] getNet]]
    lappend scan_flops $inst
  }
}
set chain_of [dict create]
proc find_chain {flop} {
  set trail {}
  set chain {}
  set current $flop
  while {1} {
    if {[dict exists $::chain_of $current]} {
      set chain [dict get $::chain_of $current]
      break
    }
    lappend trail $current
    lassign [dict get $::previous $current] kind source
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} $source -> chain
      break
    }
    if {$kind eq "latch"} {
      lassign [scan_trace [[$source findITerm D] getNet]] kind source
    }
    if {$kind ne "flop" || ![dict exists $::previous $source]} {
      set where $source
      if {$kind in {flop latch other}} {
        set where "[$source getName] ([[$source getMaster] getName])"
      }
      error "eco_edit: the chain of [$flop getName] breaks at $kind $where"
    }
    set current $source
  }
  foreach member $trail {
    dict set ::chain_of $member $chain
  }
  return $chain
}

# Insertion points: a rising core_clk flop whose successor on the chain is
# another, with nothing but buffers between them
set candidates [dict create]
foreach flop $scan_flops {
  lassign [dict get $previous $flop] kind source
  if {$kind ne "flop"} {
    continue
  }
  if {![string match SDFH* [[$flop getMaster] getName]] || ![string match SDFH* [[$source getMaster] getName]]} {
    continue
  }
  set ok 1
  foreach member [list $flop $source] {
    lassign [clock_source [[$member findITerm CLK] getNet]] root inverted
    if {$root ne $eco_chain_domain || $inverted != 0} {
      set ok 0
    }
  }
  if {$ok} {
    dict lappend candidates [find_chain $flop] [list $source $flop]
  }
}

set chain_count_found [dict size $candidates]
if {$chain_count_found != $chain_count} {
  error "eco_edit: insertion points on $chain_count_found chains, expected $chain_count"
}

# New flops in groups of equal size by place, one group a chain
set keyed {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lappend keyed [list $flop $x $y]
}
set ordered [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
set group_size [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
set used_chains {}
set scan_report {}
set added [dict create]
for {set group 0} {$group < $chain_count} {incr group} {
  set flops [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  if {[llength $flops] == 0} {
    continue
  }
  lassign [flop_centre $flops] centre_x centre_y

  set best {}
  set best_distance 1e30
  dict for {chain pairs} $candidates {
    if {$chain in $used_chains} {
      continue
    }
    foreach pair $pairs {
      lassign [[lindex $pair 0] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain {*}$pair]
      }
    }
  }
  lassign $best chain launch capture
  lappend used_chains $chain

  # The group goes between launch and capture, west to east
  set group_keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend group_keyed [list $flop $x]
  }
  set sorted [lmap entry [lsort -integer -index 1 $group_keyed] {lindex $entry 0}]
  set si_net [[$capture findITerm SI] getNet]
  set enable [[$launch findITerm SE] getNet]
  [$capture findITerm SI] disconnect
  set data $si_net
  foreach flop $sorted {
    [$flop findITerm SI] connect $data
    set se [$flop findITerm SE]
    if {[$se getNet] ne "NULL"} {
      $se disconnect
    }
    $se connect $enable
    set data [[$flop findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $data
    }
  }
  [$capture findITerm SI] connect $data
  dict set added $chain [llength $sorted]
  lappend scan_report [format "chain %-3s %2d flops between %s and %s" $chain [llength $sorted] \
    [$launch getName] [$capture getName]]
}

# The 1.0 chain report with the added flops counted
set file [open $base_chains]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open [file join $report_dir scan_chains.rpt] w]
foreach line $lines {
  if {[string match "#*" $line]} {
    puts $file $line
    continue
  }
  set fields [regexp -inline -all {\S+} $line]
  lassign $fields chain flops
  if {[dict exists $added $chain]} {
    set flops [expr {$flops + [dict get $added $chain]}]
  }
  if {$flops > $max_chain_length} {
    error "eco_edit: chain $chain holds $flops flops, over $max_chain_length"
  }
  puts $file [format "%-5s %-5s %-7s %-28s %s %s" $chain $flops {*}[lrange $fields 2 end]]
}
close $file

# ============================================================================
# Legalize and save
# ============================================================================

place_new_cells
global_connect

set touched [unroute_changed_nets $before]
set file [open [file join $report_dir edit.rpt] w]
puts $file "new cells            [llength $new_insts]"
puts $file "new flops            [llength $new_flops]"
puts $file "nets unrouted        $touched"
puts $file ""
puts $file [join $leaf_report \n]
puts $file ""
puts $file [join $scan_report \n]
close $file
puts "eco_edit: $touched routed nets changed and lost their wires"

check_legal_placement [file join $report_dir edit.placement.rpt]
save_stage edit
write_verilog -remove_cells [concat $tap_master $filler_cells] [file join $build_dir edit.v]
