# ============================================================================
# eco_setup.tcl    Release 1.1 ECO settings on the strip
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The ECO starts from the signed-off 1.0 database and keeps its own folder
set base_dir   $build_dir
set build_dir  [file join $build_root fec_rx_eco]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set eco_patch  [file join $build_dir patch.tcl]
set base_chains [file join $base_dir reports scan_chains.rpt]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

set eco_centroid_passes 8
set eco_anchor_pattern  {u_ring_node.*}

# ----------------------------------------------------------------------------
# Clock leaves and scan
# ----------------------------------------------------------------------------

# The tree's leaves drive about 11 flops on average, from BUFx4 buffers
set eco_leaf_size       12
set eco_chain_domain    core_clk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The ECO routes only changed nets. Release 1.1 repaired to 6 ps on the
# extracted wires and signed off at +5.0 ps, a loss of 1.0 ps, and two
# extractions of one layout differed by up to 1.6 ps, so it aims at 8 ps for
# a margin of 5 ps at sign-off.
set eco_hold_ps         8

# 1 routes every signal net again as the 1.0 final stage does, 0 routes
# only the nets that the ECO adds or changes
set eco_reroute_all     0

# ============================================================================
# Helpers
# ============================================================================

# Pins of every signal net, so that the nets an edit touches can lose their
# wires and be routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc unroute_changed_nets {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {$::eco_reroute_all || ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Cells of release 1.0 are locked in place and kept at their size while the
# ECO's own cells are placed, sized and buffered
proc base_cell_names {} {
  set file [open [file join $::report_dir base_cells.txt]]
  set names [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set names $name 1
  }
  close $file
  return $names
}

proc hold_base_cells {base_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $base_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}
