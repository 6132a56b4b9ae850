# ============================================================================
# views.tcl    Reading views and saving stage databases
# ============================================================================

proc liberty_files {corner} {
  set code [dict get $::corner_code $corner]
  set files {}
  foreach flavour $::flavours {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain [file join $::lib_dir asap7sc7p5t_${family}_${flavour}VT_${code}_nldm_*]]
      if {[llength $found] != 1} {
        error "expected one $family ${flavour}VT $code library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Macro views of a level come from its setup, as block_lefs and as
# block_libs by corner
proc read_lefs {} {
  read_lef $::tech_lef
  foreach flavour $::flavours {
    read_lef [file join $::lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

proc read_views {corner} {
  read_lefs
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  foreach lib [dict get $::block_libs $corner] {
    read_liberty $lib
  }
}

proc open_stage {stage {corner slow}} {
  read_views $corner
  read_db [file join $::build_dir $stage.odb]
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# Platform wire values, and clock nets estimated on M5 where the tree is built
proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}
