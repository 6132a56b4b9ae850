# ============================================================================
# handoff_sdc.tcl    Receiver strip constraints for the hand-off
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib handoff_sdc.tcl]
