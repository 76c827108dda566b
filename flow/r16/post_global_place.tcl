set r16_dir [file dirname [file normalize [info script]]]
source [file join $r16_dir .. r14 spares.tcl]
source [file join $r16_dir .. scan_stitch.tcl]
