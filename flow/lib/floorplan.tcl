# ============================================================================
# floorplan.tcl    Outline sizing and pin placement procedures
# ============================================================================

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid {offset 0.0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell area with every flop counted as the scan flop that replaces it
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
      set twin [$db findMaster SDF${edge}x${drive}_$suffix]
      if {$twin eq "NULL"} {
        error "no scan flop stands for $name"
      }
      set master $twin
      incr flops
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $area $flops]
}

# Ports in the order given, spread evenly over a stretch of one die edge.
# The stretch runs west to east on north and south, south to north on west and east.
proc spread_pins {ports edge layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    error "no ports to place on the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / $count}]
  suppress_message PPL 70
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Bus bits in index order
proc bus_bits {bus} {
  return [lsort -command compare_bits [port_names $bus\[*\]]]
}

proc bit_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc compare_bits {a b} {
  return [expr {[bit_index $a] - [bit_index $b]}]
}

# Register that drives a net, through inverters, port and repair buffers
proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
