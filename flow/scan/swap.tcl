# ============================================================================
# swap.tcl    Scan flop swap after the floorplan
# ============================================================================

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# flavour, under its own name, with SE on scan_enable. SI is left open for
# the stitch after global placement. The reset synchronizers' flops have an
# asynchronous reset and no scan twin, so they stay as they are.

# Runs in a scope of its own, so the calling script's variables stay as they are
apply {{} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set enable_port [$block findBTerm scan_enable]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "swap.tcl: the design has no scan_enable port"
  }
  set enable_net [$enable_port getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
      error "swap.tcl: no scan flop stands for [$master getName]"
    }

    # Connections by pin name: CLK, D and QN are common to both cells
    set name  [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  if {$swapped == 0} {
    error "swap.tcl: no flop to swap"
  }
  puts "swap.tcl: $swapped flops swapped to scan flops"
}}
