set block [ord::get_db_block]
set scan_dir [file dirname [info script]]

# CLOCK DOMAINS
# A register's domain is the clock port behind its clock pin, and the edge is
# the parity of the inversions on the way.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc trace_back { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master] } {
      incr inversions
      set input A
    } elseif { [regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} $master] } {
      set input A
    } elseif { [regexp {__s?dlclkp} $master] } {
      set input CLK
    } elseif { [regexp {__conb} $master] } {
      return [list constant "" $inversions]
    } else {
      return [list cell [$inst getName] $inversions]
    }
    set net [[$inst findITerm $input] getNet]
    if { $net eq "NULL" } {
      return [list none "" $inversions]
    }
  }
  return [list none "" $inversions]
}

proc clock_pin { inst } {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc domain_of { inst } {
  set iterm [clock_pin $inst]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 30 "[$inst getName] has no clock"
  }
  lassign [trace_back $net] kind source inversions
  if { $kind ne "port" } {
    utl::error FLW 31 "[$inst getName]: clock traced to $kind $source, not to a clock port"
  }
  if { [[$iterm getMTerm] getName] eq "CLK_N" } {
    incr inversions
  }
  return [list $source [expr { $inversions % 2 ? "fall" : "rise" }]]
}

# SCAN FLOPS
# Spare flops stay off the chains, with every input on their group's tie.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" } {
    lappend scan_flops $inst
  }
}
set domain [dict create]
foreach inst $scan_flops {
  dict set domain [$inst getName] [domain_of $inst]
}

# A flop whose data comes straight from a port, a tie cell or a register of
# another domain is the first stage of a synchronizer, and so is every first
# stage of the synchronizer wrappers.
proc first_stage { inst domain } {
  if { [string match *first_stage* [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 1
  }
  lassign [trace_back $net] kind source inversions
  if { $kind eq "port" || $kind eq "constant" } {
    return 1
  }
  if { $kind eq "cell" && [dict exists $domain $source] } {
    set source_domain [dict get $domain $source]
    set own_domain [dict get $domain [$inst getName]]
    return [expr { $source_domain ne $own_domain }]
  }
  return 0
}

set flop_file $::env(OBJECTS_DIR)/scan_flops.txt
set handle [open $flop_file w]
foreach inst $scan_flops {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lassign [dict get $domain [$inst getName]] clock edge
  puts $handle "[$inst getName] $x $y $clock $edge [first_stage $inst $domain]"
}
close $handle

# CHAIN PLAN
set die [$block getDieArea]
set plan_file $::env(OBJECTS_DIR)/scan_plan.txt
set python [expr { [info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3" }]
puts [exec $python $scan_dir/scan_plan.py --flops $flop_file \
  --die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  --plan $plan_file --json $::env(WORK_HOME)/chains.json]

# STITCHING
proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [driver_of $net]
    set next NULL
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set used 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
          set used 1
        }
      }
      if { $used } {
        return
      }
      set input [$inst findITerm A]
      if { $input ne "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set previous NULL
set previous_inst NULL
set handle [open $plan_file r]
while { [gets $handle line] >= 0 } {
  set words [split $line]
  switch [lindex $words 0] {
    chain {
      if { $previous_inst ne "NULL" } {
        set out_port [$block findBTerm $scan_out]
        set old [$out_port getNet]
        $out_port disconnect
        if { $old ne "NULL" } {
          remove_dangling $old
        }
        $out_port connect $previous
      }
      set scan_in [lindex $words 1]
      set scan_out [lindex $words 2]
      set in_port [$block findBTerm $scan_in]
      if { $in_port eq "NULL" } {
        utl::error FLW 32 "no port $scan_in"
      }
      set previous [$in_port getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block $scan_in]
        $in_port connect $previous
      }
      set previous_inst NULL
    }
    flop {
      set inst [$block findInst [lindex $words 1]]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      set previous_inst $inst
    }
    lockup {
      set name [lindex $words 1]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $words 2]] $name]
      set clock [[clock_pin $previous_inst] getNet]
      [$latch findITerm D] connect $previous
      foreach pin {GATE_N GATE} {
        if { [$latch findITerm $pin] ne "NULL" } {
          [$latch findITerm $pin] connect $clock
        }
      }
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
    }
  }
}
close $handle
set out_port [$block findBTerm $scan_out]
set old [$out_port getNet]
$out_port disconnect
if { $old ne "NULL" } {
  remove_dangling $old
}
$out_port connect $previous

# PORT BUFFERS
# The scan ports were joined after the flow buffered its ports, so each gets
# a buffer of its own here, kept from later repair, which would remove it.
set handle [open $plan_file r]
while { [gets $handle line] >= 0 } {
  if { [lindex $line 0] eq "chain" } {
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [lindex $line 1] \
      -buffer_name scan_in_buffer -net_name scan_in_buffered]
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports [lindex $line 2]] \
      -buffer_name scan_out_buffer -net_name scan_out_buffered]
  }
}
close $handle

# The new latches and buffers join the supply nets of the grid.
global_connect
