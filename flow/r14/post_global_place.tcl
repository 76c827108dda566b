set r14_dir [file dirname [file normalize [info script]]]
source [file join $r14_dir spares.tcl]
source [file join $r14_dir .. scan_stitch.tcl]
