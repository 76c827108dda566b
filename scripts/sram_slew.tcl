# DESIGN
foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)

# PARASITICS AND CONSTRAINTS
# The port budgets are taken from the built tree, as at sign-off. The parasitics are read again
# because the constraints set loads after the first reading.
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Fault injection for the self-test only.
set ::slew_victim ""
if {$::env(SLEW_INJECT) ne ""} {
  source $::env(SLEW_INJECT)
}

sta::redirect_file_begin $::env(SLEW_UNANNOTATED)
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

set out [open $::env(SLEW_OUT) w]
puts $out "SPEF $::env(SLEW_SPEF)"
if {$::slew_victim ne ""} {
  puts $out "INJECTED $::slew_victim"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM INPUT PINS
set groups {addr0 addr1 din0 csb0 csb1 web0 wmask0}
set count 0
foreach macro [get_cells -filter "ref_name=~sky130_sram_*" *] {
  set macro_name [get_full_name $macro]
  set macro_cell [get_property $macro ref_name]
  set db_macro [$block findInst $macro_name]
  puts $out "MACRO $macro_name $macro_cell"

  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {[lsearch -exact $groups [regsub {\[.*} $pin_name {}]] < 0} {
      continue
    }
    incr count
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      puts $out "NONET $macro_name $pin_name"
      continue
    }

    set slews {}
    foreach property {slew_max slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value eq "" || [string match "*INF*" $value]} {
        set value none
      }
      lappend slews $value
    }
    set logic [sta::pin_sim_logic_value $pin]

    # Driver and its distance to the pin
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_cell port
    if {[llength $driver] == 1} {
      set driver_name [get_full_name $driver]
      set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    } elseif {[llength [set ports [get_ports -quiet -of_objects $net]]] == 1} {
      set driver_name [get_full_name $ports]
    } else {
      set driver_name none
      set driver_cell none
    }

    set iterm [$db_macro findITerm $pin_name]
    set db_net [$iterm getNet]
    set wire [$db_net getWire]
    set length none
    if {$wire ne "NULL"} {
      set length [expr {double([$wire getLength]) / $dbu}]
    }
    set distance none
    set sink_xy [$iterm getAvgXY]
    foreach other [$db_net getITerms] {
      if {[$other isOutputSignal] && [lindex $sink_xy 0]} {
        set driver_xy [$other getAvgXY]
        if {[lindex $driver_xy 0]} {
          set distance [expr {(abs([lindex $driver_xy 1] - [lindex $sink_xy 1])
                              + abs([lindex $driver_xy 2] - [lindex $sink_xy 2])) / double($dbu)}]
        }
      }
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
    set capacitance [get_property $net capacitance]

    puts $out "PIN $macro_name $pin_name [join $slews { }] $logic $driver_name $driver_cell\
      [get_full_name $net] $loads $length $distance $capacitance"
  }
}
puts $out "END $count"
close $out
