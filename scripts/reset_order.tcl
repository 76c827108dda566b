# DESIGN
foreach lef $::env(ORDER_LEFS) {
  read_lef $lef
}
foreach lib $::env(ORDER_LIBS) {
  read_liberty $lib
}
if {$::env(ORDER_DEF) ne ""} {
  read_def $::env(ORDER_DEF)
} else {
  read_verilog $::env(ORDER_NETLIST)
  link_design $::env(ORDER_TOP)
}

proc load_parasitics {} {
  if {$::env(ORDER_SPEF) ne ""} {
    read_spef $::env(ORDER_SPEF)
  }
}

proc sta_time {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc value_or_none {value} {
  if {$value eq "" || [string match "*INF*" $value]} {
    return none
  }
  return $value
}

# ARRIVAL CONSTRAINTS
# The reset fall is timed through the asynchronous clears, which the timer leaves out by default.
load_parasitics
read_sdc $::env(ORDER_ARRIVAL_SDC)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# Nets that the extraction does not cover, by driver
set bare [dict create]
if {$::env(ORDER_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s*(\S+)\s*$} $line -> driver]} {
      dict set bare [string map {\\ {}} $driver] 1
    }
  }
}

proc bare_count {path_end} {
  set pins [lmap point [get_property $path_end points] {get_property $point pin}]
  lappend pins {*}[[$path_end target_clk_path] pins]
  set count 0
  foreach pin $pins {
    if {[dict exists $::bare [plain_name $pin]]} {
      incr count
    }
  }
  return $count
}

set out [open $::env(ORDER_OUT) w]
puts $out "SPEF [expr {$::env(ORDER_SPEF) eq {} ? {none} : $::env(ORDER_SPEF)}]"

# FLAG AND GATED STAGE FLOPS
set registers [all_registers -cells -edge_triggered]

proc register_pins {cell} {
  set clock ""
  set data {}
  set clears {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin is_register_clock]} {
      set clock $pin
    } elseif {$name in {RESET_B SET_B}} {
      lappend clears $pin
    } elseif {$name ni {SCD SCE}} {
      lappend data $pin
    }
  }
  return [list $clock $data $clears]
}

set flag ""
foreach cell $registers {
  if {[regexp $::env(ORDER_FLAG) [plain_name $cell]]} {
    if {$flag ne ""} {
      puts $out "FLAGTWICE [plain_name $flag] [plain_name $cell]"
    }
    set flag $cell
  }
}
if {$flag eq ""} {
  puts $out "NOFLAG"
  puts $out "END 0"
  close $out
  exit
}
lassign [register_pins $flag] flag_clock flag_data flag_clears
set ::order_flag [plain_name $flag]
set ::order_flag_data $flag_data

set gated {}
foreach {group pattern} $::env(ORDER_GROUPS) {
  foreach cell $registers {
    if {[regexp $pattern [plain_name $cell]]} {
      lappend gated $group $cell
    }
  }
}

# Fault injection for the self-test only.
set ::order_injected ""
if {$::env(ORDER_INJECT) ne ""} {
  source $::env(ORDER_INJECT)
}
if {$::order_injected ne ""} {
  puts $out "INJECTED $::order_injected"
}

set reset [get_ports $::env(ORDER_RESET)]
set flag_points [dict create]
set flag_clock_pins {}
set count 0

# Latest fall at the flag, with its setup
set ends [find_timing_paths -path_delay max -fall_from $reset -to $flag_data \
  -group_path_count 1 -endpoint_path_count 1]
set flag_clock_early [value_or_none [get_property $flag_clock arrival_min_rise]]
if {[llength $ends] == 0} {
  puts $out "FLAG [plain_name $flag] [get_property $flag ref_name] $flag_clock_early nopath"
} else {
  set path_end [lindex $ends 0]
  puts $out "FLAG [plain_name $flag] [get_property $flag ref_name] $flag_clock_early\
    [plain_name [get_property $path_end endpoint]] [get_property $path_end arrival]\
    [sta_time [$path_end margin]] [get_property $path_end slack] [bare_count $path_end]"
  foreach point [get_property $path_end points] {
    dict set flag_points [plain_name [get_property $point pin]] [get_property $point arrival]
  }
  set flag_clock_pins [lmap pin [[$path_end target_clk_path] pins] {plain_name $pin}]
  sta::redirect_file_begin $::env(ORDER_PATHS)
  report_checks -path_delay max -fall_from $reset -to $flag_data -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}
incr count

# The flag's path and a gated flop's path share the reset tree down to a branch, and the clock
# tree down to another. Late and early timing of the same cells there is pessimism, which is
# reported beside the margin but not credited to it.
proc shared_pessimism {path_end} {
  set data_late 0.0
  set data_early 0.0
  foreach point [get_property $path_end points] {
    set pin_name [plain_name [get_property $point pin]]
    if {[dict exists $::flag_points $pin_name]} {
      set data_late [dict get $::flag_points $pin_name]
      set data_early [get_property $point arrival]
    }
  }
  set clock_credit 0.0
  foreach pin [[$path_end target_clk_path] pins] {
    if {[plain_name $pin] in $::flag_clock_pins} {
      # Pins come from the sink back to the source, and the edge that the rising source edge
      # gives is the earlier of the two at this pin.
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$rise <= $fall} {
        set clock_credit [expr {$rise - [get_property $pin arrival_min_rise]}]
      } else {
        set clock_credit [expr {$fall - [get_property $pin arrival_min_fall]}]
      }
      break
    }
  }
  return [list [expr {$data_late - $data_early}] $clock_credit]
}

# Earliest change at each gated stage flop, with its hold
set gated_data {}
foreach {group cell} $gated {
  lassign [register_pins $cell] clock data clears
  set name [plain_name $cell]
  set clock_late [value_or_none [get_property $clock arrival_max_rise]]
  puts $out "GATED $group $name [get_property $cell ref_name] $clock_late"
  incr count
  foreach pin $clears {
    if {[sta::pin_sim_logic_value $pin] eq "X"} {
      puts $out "CLEARED $name [plain_name $pin]"
      incr count
    }
  }
  if {[llength $data] == 0} {
    continue
  }
  lappend gated_data {*}$data
  set ends [find_timing_paths -path_delay min -fall_from $reset -to $data \
    -group_path_count [expr {10 * [llength $data]}] -endpoint_path_count 1]
  foreach path_end $ends {
    # The last clear on the path names the cleared flop whose output disturbs this one.
    set cleared none
    set through 0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set pin_name [plain_name $pin]
      if {$previous ne "" && [file dirname $previous] eq [file dirname $pin_name]
          && [get_property $pin direction] eq "output"
          && [lsearch -exact {RESET_B SET_B} [file tail $previous]] >= 0} {
        set cleared [file dirname $pin_name]
        incr through
      }
      set previous $pin_name
    }
    puts $out "DISTURBED $name [plain_name [get_property $path_end endpoint]]\
      [get_property $path_end arrival] [sta_time [$path_end margin]] $cleared $through\
      [join [shared_pessimism $path_end]] [bare_count $path_end]"
    incr count
  }
}

set worst [find_timing_paths -path_delay min -fall_from $reset -to $gated_data \
  -group_path_count 1 -endpoint_path_count 1]
if {[llength $worst] > 0} {
  sta::redirect_file_append_begin $::env(ORDER_PATHS)
  report_checks -path_delay min -fall_from $reset -to [get_property [lindex $worst 0] endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

# PORT-0 ENABLES
# The gate is timed under the sign-off constraints of the mode, over the arrival constraints.
set sta_preset_clear_arcs_enabled 0
set ::clock_tree_built 1
read_sdc $::env(ORDER_SDC)
set_propagated_clock [all_clocks]
load_parasitics

set gate_pins {}
foreach {role pattern pins} $::env(ORDER_MACROS) {
  foreach macro [get_cells -filter "ref_name=~sky130_sram_*" *] {
    set macro_name [plain_name $macro]
    if {![regexp $pattern $macro_name]} {
      continue
    }
    puts $out "MACRO $role $macro_name [get_property $macro ref_name]"
    incr count
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {[regsub {\[.*} $pin_name {}] ni $pins} {
        continue
      }
      lappend gate_pins $pin
      set ends [find_timing_paths -path_delay max -from $flag_clock -to $pin \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $out "GATE $macro_name $pin_name [sta::pin_sim_logic_value $pin] nopath"
      } else {
        set path_end [lindex $ends 0]
        puts $out "GATE $macro_name $pin_name [sta::pin_sim_logic_value $pin]\
          [get_property $path_end slack] [sta_time [$path_end margin]] [get_property $path_end arrival]\
          [bare_count $path_end]"
      }
      incr count
    }
  }
}

if {[llength $gate_pins] > 0} {
  sta::redirect_file_append_begin $::env(ORDER_PATHS)
  report_checks -path_delay max -from $flag_clock -to $gate_pins -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

puts $out "END $count"
close $out
