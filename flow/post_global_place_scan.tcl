# After global placement, with scan

source [file join [file dirname [info script]] post_global_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
