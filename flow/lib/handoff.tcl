# ============================================================================
# handoff.tcl    Final netlists and parasitics for the hand-off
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

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one model, so every corner takes model 0
# and the three files carry the same resistance and capacitance
set rules [file join $platform_dir rcx_patterns.rules]
foreach corner {slow typical fast} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef [file join $handoff_dir $design.$corner.spef]
}
