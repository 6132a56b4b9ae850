# ============================================================================
# clocks.tcl    Clock tracing and latency reports
# ============================================================================

# Port at the root of a clock net, through buffers, inverters and clock
# gates, with the number of inversions on the way
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Mean register latency of each clock at each corner, and the early and
# late arrival at every macro clock pin
proc report_clock_latencies {report} {
  set file [open $report w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner $::loaded_corners {
      puts $file [format "%-12s %-6s mean register latency %8.1f ps" $name $corner \
        [mean_clock_arrival $name $corner]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      foreach corner $::loaded_corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        foreach line [split $text \n] {
          if {[regexp {^\((\S+) ([v^])\) r (\S+)} $line -> clock edge window] && $window ne "---:---"} {
            puts $file [format "%-40s %-10s %-6s %s" [get_full_name $pin] "$clock $edge" $corner $window]
          }
        }
      }
    }
  }
  close $file
}
