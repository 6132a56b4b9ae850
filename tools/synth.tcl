# ============================================================================
# synth.tcl    gatesyn script for one level on ASAP7
# ============================================================================

# gatesyn tools/synth.tcl LEVEL OUTDIR [SDC]
# LEVEL is fec_lane or fec_rx. The decoder alone (fec_decoder) is built for
# gate-level simulation only and needs its SDC given.
if {[llength $argv] ni {2 3}} {
  puts stderr "usage: gatesyn tools/synth.tcl LEVEL OUTDIR \[SDC\]"
  exit 2
}
lassign $argv level outdir sdc

set root [file normalize [file join [file dirname [info script]] ..]]
set outdir [file normalize $outdir]
file mkdir $outdir

if {$level ni {fec_lane fec_rx fec_decoder}} {
  puts stderr "synth.tcl: unknown level $level"
  exit 2
}

# ============================================================================
# Libraries
# ============================================================================

# Slow corner. The first file sets the time unit (ps), so the SRAM view,
# which is in ns, is read last. LVT is the default flavour and SLVT serves
# late paths. RVT is left out: given it, gatesyn takes it for nearly 90% of
# the cells to save leakage, and the layout reads LVT and SLVT only.
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  [file join $flow_home platforms asap7]
set lib_dir   [file join $platform lib NLDM]
set lef_dir   [file join $platform lef]
set sram      fakeregfile_64x64

foreach flavour {LVT SLVT} {
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz]
}
if {$level eq "fec_rx"} {
  read_liberty [file join $lib_dir $sram.lib]
}

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach code {L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${code}_1x_220121a.lef]
}
if {$level eq "fec_rx"} {
  read_lef [file join $lef_dir $sram.lef]
}
flow_source [file join $platform setRC.tcl]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's narrow cells have poor pin access. Flops are limited to
# those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), which the
# floorplan swaps in, so DFFHQx4, DFFLQx4 and the scan cells themselves stay
# out. No latch is expected from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and polarity, so that the equivalence checker
# and sign-off's RTL check can pair them, and the scan swap finds them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

set packages [list [file join $root rtl fec_gf_pkg.sv]]
foreach file [lsort [glob [file join $root rtl *_pkg.sv]]] {
  if {$file ni $packages} {
    lappend packages $file
  }
}
set sources $packages
foreach file [lsort [glob [file join $root rtl *.sv]]] {
  if {$file ni $packages} {
    lappend sources $file
  }
}

# The top takes each lane partition as a hardened block
if {$level eq "fec_rx"} {
  read_rtl -top $level -blackbox fec_lane $sources
} else {
  read_rtl -top $level $sources
}

# ============================================================================
# Constraints
# ============================================================================

if {$sdc eq ""} {
  set sdc [file join $root constraints $level.func.sdc]
}
set sdc [file normalize $sdc]
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the clock's mean arrival at the registers, which
# the SDC can name only once the tree is built. Without a latency gatesyn
# would count them from the clock pin and charge its tree estimate to every
# output, so the clocks are given none.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort high -stages [file join $outdir stages]

# ============================================================================
# Results
# ============================================================================

write_netlist [file join $outdir synth.v]
file copy -force $sdc [file join $outdir synth.sdc]
write_register_record [file join $outdir synth.registers.tsv]

report_results                      > [file join $outdir synth.results.rpt]
report_cell_usage                   > [file join $outdir synth.cells.rpt]
report_estimate -path_count 4       > [file join $outdir synth.estimate.rpt]
report_checks -path_count 20        > [file join $outdir synth.paths.rpt]
report_check_types                  > [file join $outdir synth.electrical.rpt]
report_self_check                   > [file join $outdir synth.self_check.rpt]

# ----------------------------------------------------------------------------
# Flavour mix
# ----------------------------------------------------------------------------

# SLVT is held to 35% of the cells, the specification's limit. Black boxes
# and the SRAM carry no flavour and are not counted.
set counts [dict create L 0 SL 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|SL)$} $name -> code]} {
    dict incr counts $code
  }
}
set total 0
foreach code {L SL} {
  incr total [dict get $counts $code]
}
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]

set report [open [file join $outdir synth.flavours.rpt] w]
foreach code {L SL} {
  puts $report [format "%-6s %8d  %5.1f%%" $code [dict get $counts $code] \
    [expr {$total ? 100.0 * [dict get $counts $code] / $total : 0.0}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

puts [format "synth.tcl: %s, %d cells, SLVT %.1f%%, worst slack %.1f ps" \
  $level $total $slvt_share [worst_slack -max]]

if {$slvt_share > 35.0} {
  puts stderr [format "synth.tcl: SLVT is %.1f%% of the cells, over the 35%% limit" $slvt_share]
  exit 1
}
