source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)

# Stages from the clock tree on are timed with propagated clocks.
if { ![string match {[23]_*} $::env(TIMING_ODB)] } {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/[file rootname $::env(TIMING_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc levels { path } {
  expr { ([llength [get_property $path points]] - 2) / 2 }
}

proc path_line { path } {
  format "%-8.3f %3d  %s -> %s" [get_property $path slack] [levels $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc summary { label paths_all } {
  set worst ""
  set tns 0.0
  set failing 0
  foreach path $paths_all {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  if { $worst eq "" } {
    return [format "%-28s no paths" $label]
  }
  format "%-28s WNS %8.3f  TNS %10.3f  failing %d" $label $worst $tns $failing
}

set clocks {clk_core clk_dac clk_reg}
set report [open $::env(TIMING_REPORT) w]
puts $report "timing of $::env(TIMING_ODB), corner slow (setup) and fast (hold), mode func, [expr { [file exists $spef] ? "extracted" : "placement" }] parasitics"
puts $report ""

# SETUP BY CLOCK
foreach clock $clocks {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -from [get_clocks $clock] -to [get_clocks $clock]]
  puts $report [summary "setup $clock" $paths]
}

# SETUP ACROSS CLOCKS
foreach from $clocks {
  foreach to $clocks {
    if { $from eq $to } {
      continue
    }
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -from [get_clocks $from] -to [get_clocks $to]]
    puts $report [summary "setup $from to $to" $paths]
  }
}

# HOLD BY CLOCK
foreach corner {slow fast} {
  foreach clock $clocks {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -from [get_clocks $clock] -to [get_clocks $clock]]
    puts $report [summary "hold $clock $corner" $paths]
  }
}

# WORST PATHS
puts $report ""
puts $report "slack    levels  startpoint -> endpoint"
foreach clock $clocks {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 15 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -from [get_clocks $clock] -to [get_clocks $clock]]
  set sorted [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  foreach entry [lrange $sorted 0 14] {
    puts $report "$clock [path_line [lindex $entry 1]]"
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $::env(TIMING_REPORT).paths
