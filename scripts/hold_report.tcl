# DESIGN
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)

# PARASITICS
# Before routing there is no SPEF, and the wires are estimated from the placement instead.
proc load_parasitics {} {
  if {$::env(HOLD_SPEF) eq ""} {
    source $::env(HOLD_RC)
    estimate_parasitics -placement
  } else {
    read_spef $::env(HOLD_SPEF)
  }
}
load_parasitics

# CONSTRAINTS
# The port budgets are taken from the built tree, as at sign-off. The parasitics are loaded again
# because the constraints set loads after the first reading.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
load_parasitics

set list_file [open $::env(HOLD_BUFFERS)]
set buffers [split [string trim [read $list_file]] "\n"]
close $list_file
set is_buffer [dict create]
foreach name $buffers {
  dict set is_buffer $name 1
}

set out [open $::env(HOLD_OUT) w]
puts $out "SPEF [expr {$::env(HOLD_SPEF) eq {} ? {none} : $::env(HOLD_SPEF)}]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill, decap and tap cells carry no logic, so they stay out of the standard-cell total.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[dict exists $is_buffer [$inst getName]]} {
    puts $out "BUFFER [$inst getName] [$master getName] $area"
  }
}
puts $out "CELLS $cell_count $cell_area"

# WORST HOLD PATH THROUGH EACH BUFFER
# The delay of every hold buffer on the path is added back to its slack, which gives the need that the
# repair met in this mode and corner.
foreach name $buffers {
  set output [get_pins -quiet $name/X]
  if {[llength $output] == 0} {
    puts $out "MISSING $name"
    continue
  }
  set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "NOPATH $name"
    continue
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]

  set hold_delay 0.0
  set hold_count 0
  set scan 0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] >= 0} {
      set instance [file dirname $pin_name]
      if {[lsearch -exact {SCD SI} [get_property $pin lib_pin_name]] >= 0} {
        set scan 1
      }
      if {[dict exists $is_buffer $instance] && [get_property $pin direction] eq "output"
          && [file dirname $previous_pin] eq $instance} {
        set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        incr hold_count
      }
    }
    set previous_pin $pin_name
    set previous_arrival $arrival
  }

  set start_port [expr {[llength [get_ports -quiet $start]] > 0 && [string first / $start] < 0}]
  set end_port [expr {[llength [get_ports -quiet $end]] > 0 && [string first / $end] < 0}]
  set end_macro 0
  if {!$end_port} {
    set end_instance [$block findInst [file dirname $end]]
    if {$end_instance ne "NULL" && [[$end_instance getMaster] isBlock]} {
      set end_macro 1
    }
  }
  set flags "$start_port $end_port $end_macro $scan"
  puts $out "PATH $name $slack $hold_delay $hold_count $start $end $start_clock $end_clock $flags"
}
puts $out "END [llength $buffers]"
close $out
