# ============================================================================
# handoff.tcl    Receiver strip netlists for the hand-off
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_root flow lib handoff.tcl]
