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

# One corner, or several named corners in one session for repair
proc read_views {corners} {
  set ::loaded_corners $corners
  read_lefs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [liberty_files $corner] [dict get $::block_libs $corner]]
    foreach lib $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc open_stage {stage {corners slow}} {
  read_views $corners
  read_db [file join $::build_dir $stage.odb]
  run_hook
}

# Settings of the router's own for a level, where the tool set has them
proc run_hook {} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $::design.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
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

# Hold repair may use the kit's delay cells, which give about twice the
# delay of a buffer for the area. Setup repair keeps to the plain list.
proc repair_hold {margin args} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use [get_lib_cells $::hold_cells]
}
