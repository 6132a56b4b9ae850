# ============================================================================
# setup.tcl    Kit views and strip plan shared by both levels
# ============================================================================

set flow_root   [file normalize [file join [file dirname [info script]] .. ..]]
set build_root  [file normalize $::env(BUILD_DIR)]
set build_dir   [file join $build_root $design]
set report_dir  [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir      [file join $platform_dir lef]
set lib_dir      [file join $platform_dir lib NLDM]

set tech_lef     [file join $lef_dir asap7_tech_1x_201209.lef]
set sram_master  fakeregfile_64x64
set sram_lef     [file join $lef_dir $sram_master.lef]
set sram_lib     [file join $lib_dir $sram_master.lib]
set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_L

# LVT is the default flavour, SLVT is taken only where a path needs it
set flavours     {L SL}
set corner_code  [dict create slow SS typical TT fast FF]

# Scan flops stand in the netlist from the floorplan on, and repair may
# size them like any other cell
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Timing repair from the clock tree on sees both ends of the kit
set repair_corners {slow fast}
set hold_cells     {*/HB*xp67_ASAP7_75t_L}

# Each flavour's implant needs fillers of its own. Decap cells are left out
# because their M1 plates would clash with wires when the rows are filled
# again after an ECO.
set filler_cells {}
foreach flavour $flavours {
  lappend filler_cells FILLER*_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------------
# Strip plan
# ----------------------------------------------------------------------------

# Heights are whole rows, widths whole sites
set strip_aspect       5.0
set strip_core_margin  0.54
set strip_south_height 3.24
set strip_band_height  33.21
set strip_lane_gap     0.54
set strip_channel      4.32
set strip_end_channel  4.32
set lane_count         4
set strip_max_channel  10.0
set aspect_tolerance   0.01

# Beat bits leave in slices of 64, and the decoder lies west of slice 7
set slice_bits         64
set beat_bits          800
set decoder_slice      7

# ----------------------------------------------------------------------------
# Flow inputs
# ----------------------------------------------------------------------------

set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
set scan_dir        [file normalize $::env(SCAN_DIR)]
set netlist         [file join $build_dir synth.v]
set sdc_func        [file join $constraints_dir $design.func.sdc]
set sdc_shift       [file join $constraints_dir $design.shift.sdc]
set scan_swap       [file join $scan_dir swap.tcl]
set scan_stitch     [file join $scan_dir stitch.tcl]
set scan_reorder    [file join $scan_dir reorder.tcl]

source [file join $flow_root flow lib views.tcl]
source [file join $flow_root flow lib checks.tcl]
source [file join $flow_root flow lib floorplan.tcl]
source [file join $flow_root flow lib clocks.tcl]
