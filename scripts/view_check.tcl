# LIBRARIES
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# VIEWS
# Only the view folder's netlist, parasitics and constraints are read. The constraints set output
# loads after the first reading of the parasitics, so these are read again.
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# PORT PATHS
# Each query line names a check (max or min), a startpoint and an endpoint, a port or a pin. The
# worst path between the two is written with its slack, or NOPATH where none is timed.
proc find_object {name} {
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    error "view check: '$name' names [llength $object] objects"
  }
  return $object
}

set queries [open $::env(CHECK_QUERIES)]
set results [open $::env(CHECK_RESULTS) w]
while {[gets $queries line] >= 0} {
  lassign [split $line \t] side start end
  set from [find_object $start]
  set to [find_object $end]
  if {[string match */* $start]} {
    set from [get_cells -of_objects $from]
  }
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $results [join [list $side $start $end NOPATH] \t]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $results [join [list $side $start $end [format %.6f $slack] [get_full_name [get_property $path startpoint]]] \t]
}
close $queries
close $results
puts "view check: paths written"
