read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# PASS-THROUGH CELLS
# Buffers, delay cells and inverters that repair put on a chain are walked through. Every other
# load of a net is functional and ends the walk there.
proc pass_through {inst} {
  regexp {__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp)_[0-9]+$} \
    [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain loads reached from a net: scan inputs of flops, data inputs of latches, and scan
# output ports, each with the inversions on the way.
proc chain_loads {net inversions depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] "" $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SCD"} {
      lappend found [list flop [$inst getName] [$master getName] $inversions]
    } elseif {$pin eq "D" && ([$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL")} {
      lappend found [list latch [$inst getName] [$master getName] $inversions]
    } elseif {[pass_through $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[chain_loads $next [expr {$inversions + [is_inverter $inst]}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# CHAINS
# Each chain is walked from its scan_in port, one load at a time, to a scan_out port.
set out [open $::env(SCAN_ORDER_TRACE) w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  puts $out "chain [$bterm getName]"
  set net [$bterm getNet]
  set inversions 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      puts $out "break unconnected"
      break
    }
    set loads [chain_loads $net $inversions 0]
    if {[llength $loads] != 1} {
      puts $out "break [llength $loads] chain loads on [$net getName]: [lrange $loads 0 3]"
      break
    }
    lassign [lindex $loads 0] kind name master inversions
    if {$kind eq "port"} {
      puts $out "end $name $inversions"
      break
    }
    if {[dict exists $seen $name]} {
      puts $out "break loop at $name"
      break
    }
    dict set seen $name 1
    puts $out "$kind $name $master $inversions"
    set net [output_net [$block findInst $name]]
  }
}
close $out
puts "views: scan chains traced"
