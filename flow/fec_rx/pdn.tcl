# ============================================================================
# pdn.tcl    Receiver strip power grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails follow the rows of the strip and the band. M5 straps stop at the
# lanes, whose abstracts block M1 to M5. M6 and M7 cross the whole die, and
# the M7 straps are the supply pins of the strip.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width \
  -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width \
  -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Lane partitions
# ----------------------------------------------------------------------------

# The lanes' M5 straps are their supply pins, joined from the M6 straps above
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The supply pins run across each SRAM on M4. M5 straps cross them at a
# tighter pitch than the core grid, so every macro gets several.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $strip_lane_gap $sram_halo $strip_lane_gap]
add_pdn_stripe -grid srams -layer M5 -width $m5_strap_width \
  -spacing $m5_strap_spacing -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

save_stage pdn
