# DESIGN
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# Before routing there is no SPEF, and the wires are estimated from the placement instead.
proc load_parasitics {} {
  if {$::env(CLOCK_SPEF) eq ""} {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
  } else {
    read_spef $::env(CLOCK_SPEF)
  }
}
load_parasitics

# CONSTRAINTS
# The port budgets are taken from the built tree, as at sign-off. The parasitics are loaded again
# because the constraints set loads after the first reading.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
load_parasitics

# Fault injection for the self-test only.
if {[info exists ::env(CLOCK_INJECT)] && $::env(CLOCK_INJECT) ne ""} {
  source $::env(CLOCK_INJECT)
}

set out [open $::env(CLOCK_OUT) w]
puts $out "SPEF [expr {$::env(CLOCK_SPEF) eq {} ? {none} : $::env(CLOCK_SPEF)}]"

# CLOCKS
foreach clock [all_clocks] {
  set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  puts $out "CLOCK [get_name $clock] [get_property $clock period] $rise_edge"
}

# SINKS
# Register and macro clock pins; an integrated clock gate is part of the tree, not a sink. Spare
# flops have their clock on a tie, so they are no sinks.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks $pin
  }
}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    puts $out "UNCLOCKED [get_full_name $pin] $master"
    continue
  }
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match "*INF*" $value]} {
      set value none
    }
    lappend arrivals $value
  }
  puts $out "SINK [join $clocks ,] [get_full_name $pin] $master [join $arrivals { }]"
}

# SPARE CELLS
# Every input of a spare cell must be held by a tie cell. Each input is listed with what drives
# it: a cell, an input port, nothing on its net, or no net at all.
set spare_cells [get_cells -quiet spare_*]
set spare_pins 0
foreach cell $spare_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    incr spare_pins
    set driver "none -"
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      set driver "undriven -"
      foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
        set driver "[get_full_name $port] port"
      }
      foreach source [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver "[get_full_name $source] [get_property [get_cells -of_objects $source] ref_name]"
      }
    }
    puts $out "SPARE [get_full_name $pin] $driver"
  }
}
puts $out "SPARES [llength $spare_cells] $spare_pins"
puts $out "END [llength $sinks]"
close $out
