# ============================================================================
# layout_image.tcl    Picture of a placed or routed level
# ============================================================================

set design $::env(IMAGE_LEVEL)
set def    $::env(IMAGE_DEF)
set image  $::env(IMAGE_FILE)
source [file join [file dirname [info script]] .. flow $design setup.tcl]

read_lefs
read_def $def

# Supply straps hide the cells at this scale, and this session is never
# saved, so they are removed before the picture is taken
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.3 $image
