# CORNERS AND MODE
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow ss_100C_1v60
set mode $::env(BASELINE_MODE)
set out $::env(BASELINE_OUT)
file mkdir $out

# LIBRARIES
# The SRAMs have a typical view only, which every corner takes.
foreach corner $corners {
  read_liberty $::env(BASELINE_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
}
foreach lib $::env(BASELINE_SRAM_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(BASELINE_ODB)
set_mode $mode
foreach corner $corners {
  define_scene $corner -mode $mode \
    -liberty [list $::env(BASELINE_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$::env(BASELINE_SRAM_LIBS)]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner [string map [list {{corner}} $corner] $::env(BASELINE_SPEF)]
}

# CONSTRAINTS
# The port budgets follow the built tree, so the constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc -mode $mode $::env(BASELINE_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK BY CORNER
# One line for each corner and check: worst slack, total negative slack and the count of
# endpoints below zero.
set handle [open $out/summary.txt w]
foreach corner $corners {
  foreach {check kind} {setup max hold min} {
    set failing {}
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      if { [get_property $path slack] < 0.0 } {
        lappend failing [get_full_name [get_property $path endpoint]]
      }
    }
    puts $handle [format "%s\t%s\t%s\tworst %.3f\ttns %.3f\tfailing %d" $mode $corner $check \
      [sta::worst_slack -scene $corner -$kind] [sta::total_negative_slack -scene $corner -$kind] \
      [llength [lsort -unique $failing]]]
  }
}
close $handle

# SETUP ENDPOINTS AT SS
# Every timed endpoint of every path group, ports included, with its worst path's slack, so that
# any threshold can be applied to the list. An endpoint in two groups appears once in each.
set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count 1000000 -endpoint_path_count 1]
if { [llength $ends] == 0 } {
  error "no setup paths at $slow in mode $mode"
}
set rows {}
foreach path $ends {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  lappend rows [list [get_property $path slack] [$path path_group_name] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [expr { $start_clock eq "" ? "-" : [get_full_name $start_clock] }] \
    [expr { $end_clock eq "" ? "-" : [get_full_name $end_clock] }] $path]
}
set rows [lsort -real -index 0 $rows]

set handle [open $out/endpoints_ss.txt w]
puts $handle "slack\tgroup\tendpoint\tstartpoint\tlaunch_clock\tcapture_clock"
foreach row $rows {
  lassign $row slack group endpoint startpoint launch capture
  puts $handle [format "%.3f\t%s\t%s\t%s\t%s\t%s" $slack $group $endpoint $startpoint $launch $capture]
}
close $handle

# WORST PATHS AT SS
# The worst five endpoints, then the worst endpoint of each unit, in full with the clock trees. A
# unit is the first name component; the ports are one unit and the cells at the top (lockup
# latches, gates where a reset bound ends) another.
proc report_path { row file } {
  global slow
  set path [lindex $row end]
  report_checks -path_delay max -scenes $slow -to [get_property $path endpoint] \
    -path_group [list [$path path_group_name]] -group_path_count 1 -endpoint_path_count 1 \
    -fields {input_pins fanout cap slew} -format full_clock_expanded -digits 3 >> $file
}

file delete $out/paths_worst.rpt $out/paths_by_unit.rpt
foreach row [lrange $rows 0 4] {
  report_path $row $out/paths_worst.rpt
}

set units {}
foreach row $rows {
  set endpoint [lindex $row 2]
  if { [string first / $endpoint] < 0 } {
    set unit ports
  } elseif { ![regexp {^([^./]+)\.} $endpoint -> unit] } {
    set unit top
  }
  if { ![dict exists $units $unit] } {
    dict set units $unit 1
    report_path $row $out/paths_by_unit.rpt
  }
}

# MACRO PATHS AT SS
# The worst path into an SRAM pin and the worst path out of one.
proc is_macro_pin { name } {
  set slash [string last / $name]
  if { $slash < 0 } {
    return 0
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  expr { $inst ne "NULL" && [[$inst getMaster] isBlock] }
}

file delete $out/paths_macro.rpt
foreach column {2 3} {
  foreach row $rows {
    if { [is_macro_pin [lindex $row $column]] } {
      report_path $row $out/paths_macro.rpt
      break
    }
  }
}

puts "baseline $mode: [llength $rows] setup endpoints at $slow, [dict size $units] units"
