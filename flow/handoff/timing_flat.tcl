# ============================================================================
# timing_flat.tcl : top and partitions timed flat, for the views' accuracy
# ============================================================================

source [file join [file dirname [info script]] .. checks flat_link.tcl]
source [file join [file dirname [info script]] boundary.tcl]
