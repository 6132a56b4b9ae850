# ============================================================================
# handoff.tcl    Final netlists for the hand-off
# ============================================================================

open_stage final
set handoff_dir [file join $build_root handoff $design]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps and fillers hold no devices, and the kit's cell netlists have no
# filler at all, so both netlists leave them out
set physical_cells [concat $tap_master $filler_cells]
write_verilog -remove_cells $physical_cells [file join $handoff_dir $design.v]
write_verilog -include_pwr_gnd -remove_cells $physical_cells [file join $handoff_dir $design.pg.v]
