set block [ord::get_db_block]
set pad_cell sky130_fd_sc_hd__buf_2
set tolerance 0.05

# LEAF GROUPS
# Each gate at a trunk tap drives one leaf tree. Its sinks are the clock pins
# of registers and macros behind the tree's buffers, and behind nested gates.
proc leaf_pins { net nested_var } {
  upvar $nested_var nested
  set pins {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match *sdlclkp* $master] } {
        set nested 1
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {__(clk)?(buf|inv)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc latest_arrival { pins } {
  set latest -1e9
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

set gates {}
foreach net [$block getNets] {
  if { ![string match clk_core_spine [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend gates [$iterm getInst]
    }
  }
}

if { [llength $gates] == 0 } {
  utl::info FLW 73 "no clk_core trunk taps, leaf groups left as the tree builder made them"
  return
}

set target -1e9
foreach gate $gates {
  set nested 0
  set pins [leaf_pins [[$gate findITerm GCLK] getNet] nested]
  dict set leaves [$gate getName] $pins
  dict set latest [$gate getName] [latest_arrival $pins]
  dict set has_nested [$gate getName] $nested
  if { !$nested } {
    set target [expr { max($target, [dict get $latest [$gate getName]]) }]
  }
}

# PADDING
# A group whose latest register is early gets buffers ahead of its gate until
# it ends with the latest group. Groups with a gate behind their gate are left
# as they are, since their own spread is larger than any padding can mend.
set added 0
foreach gate $gates {
  set name [$gate getName]
  if { [dict get $has_nested $name] } {
    utl::warn FLW 70 "$name drives a second gate level, latest register at [format %.3f [dict get $latest $name]] ns, not padded"
    continue
  }
  set before [dict get $latest $name]
  set arrival $before
  set location [$gate getLocation]
  set steps 0
  set step_delay [expr { 2 * $tolerance }]
  while { $target - $arrival > $step_delay / 2 && $steps < 16 } {
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clk_core_pad -net_name clk_core_pad]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set previous $arrival
    set arrival [latest_arrival [dict get $leaves $name]]
    incr steps
    incr added
    set step_delay [expr { $arrival - $previous }]
    if { $step_delay < 0.01 } {
      break
    }
  }
  utl::info FLW 71 [format "%-40s latest register %.3f -> %.3f ns, %d pad buffers" $name $before $arrival $steps]
}
utl::info FLW 72 [format "clk_core leaf groups padded to %.3f ns with %d buffers" $target $added]
