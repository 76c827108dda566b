# TEST MODE NETS
unset_case_analysis [get_ports test_mode]
source [file join [file dirname [file normalize [info script]]] .. post_global_route.tcl]
set_case_analysis 0 [get_ports test_mode]
