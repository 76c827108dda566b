read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set added {}
set removed {}
set old_nets {}
set touched {}
set renamed {}
set tie_count 0
set prefix $::env(ECO_PREFIX)

# START CELLS
# Every cell of the release but the fillers, with its master and place, for the later stages and
# the report.
set handle [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  }
}
close $handle

# NAMES AND REFERENCES
proc scan_twin { master } {
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base] } {
    utl::error FLW 60 "$master is no flip-flop with a scan twin"
  }
  return sky130_fd_sc_hd__s$base
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 61 "no master $name"
  }
  return $master
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 62 "no instance $name in the database"
  }
  return $inst
}

proc new_inst { master name reason } {
  global added
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 63 "cannot create $name, the name is taken"
  }
  lappend added [list $name $master $reason]
  return $inst
}

proc new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 64 "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 65 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net "$::prefix[regsub -all {\W+} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port reaches the logic through the buffer or hold delay cell that the flow put on it,
# so a new load joins its output and leaves the port's own net alone.
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 66 "no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {__(buf|clkbuf|dlygate[0-9a-z]+)_[0-9]+$} [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Each constant input gets a tie cell of its own, placed by its load later, as the flow does.
proc tie_net { value } {
  global tie_count prefix
  incr tie_count
  set name ${prefix}tie_$tie_count
  set tie [new_inst sky130_fd_sc_hd__conb_1 $name "constant of a copied cone"]
  set net [new_net ${name}_[expr { $value ? "hi" : "lo" }]]
  [$tie findITerm [expr { $value ? "HI" : "LO" }]] connect $net
  return $net
}

proc reference { words } {
  lassign $words kind first second
  switch $kind {
    net { return [[ord::get_db_block] findNet $first] }
    pin { return [output_net [find_inst $first] $second] }
    port { return [port_net $first] }
    const { return [tie_net $first] }
  }
  utl::error FLW 67 "unknown reference $words"
}

proc connect_pin { inst pin net } {
  global touched
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 68 "[$inst getName] has no pin $pin"
  }
  if { $net eq "NULL" } {
    utl::error FLW 69 "no net for [$inst getName]/$pin"
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# PATCH
# The plan lists the new registers, the copied gates with their output nets, and every input
# connection; a replaced input drops its old net, whose dead drivers are swept below.
set handle [open $::env(ECO_PLAN) r]
set lines [split [read $handle] "\n"]
close $handle

foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    register { new_inst [scan_twin [lindex $words 2]] [lindex $words 1] "new register" }
    retype { new_inst [scan_twin [lindex $words 2]] [lindex $words 1] "register of the new type" }
    cell { new_inst [lindex $words 2] [lindex $words 1] "copied gate of a changed cone" }
    inverter { new_inst [lindex $words 2] [lindex $words 1] "inverter at a reused buffer tree" }
  }
}

# REGISTERS OF ANOTHER TYPE
# The new flop takes the clock, scan and output nets of the one that it replaces, which goes.
# Its data inputs are connected below, and the old data and reset nets lose a load.
foreach line $lines {
  set words [split $line]
  if { [lindex $words 0] ne "retype" } {
    continue
  }
  set inst [find_inst [lindex $words 1]]
  set old [find_inst [lindex $words 3]]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    if { $pin in {CLK SCD SCE} || [$iterm isOutputSignal] } {
      connect_pin $inst $pin $net
    } else {
      lappend old_nets $net
      lappend touched [$net getName]
    }
  }
  lappend removed [list [$old getName] [[$old getMaster] getName] "register replaced by one of the new type"]
  lappend renamed [list [string map {\\ ""} [$old getName]] [string map {\\ ""} [$inst getName]]]
  odb::dbInst_destroy $old
}

foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      set net [new_net [lindex $words 1]]
      [[find_inst [lindex $words 2]] findITerm [lindex $words 3]] connect $net
      lappend touched [lindex $words 1]
    }
  }
}

foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    connect {
      connect_pin [find_inst [lindex $words 1]] [lindex $words 2] [reference [lrange $words 3 end]]
    }
    replace {
      set inst [find_inst [lindex $words 1]]
      set iterm [$inst findITerm [lindex $words 2]]
      set old [$iterm getNet]
      $iterm disconnect
      if { $old ne "NULL" } {
        lappend old_nets $old
        lappend touched [$old getName]
      }
      connect_pin $inst [lindex $words 2] [reference [lrange $words 3 end]]
    }
  }
}

# DEAD GATES
# Starting from the nets that lost a load, a gate whose outputs load nothing goes, and so do its
# output nets and the antenna diodes on them; its inputs are looked at next. Registers, macros,
# taps, clock cells, port buffers and cells kept from repair stay whatever they drive.
proc loads_of { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc removable { inst } {
  set master [$inst getMaster]
  if { [$inst isDoNotTouch] || [$master getType] ne "CORE" } {
    return 0
  }
  if { [regexp {__(s?e?df|s?dlclkp|dlx)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    if { [$iterm isOutputSignal] && [loads_of $net] > 0 } {
      return 0
    }
  }
  return 1
}

set pending [lmap net $old_nets { $net getName }]
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [loads_of $net] > 0 } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![removable $driver] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if { $other eq "NULL" || [$other getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      if { [lsearch -exact $pending [$other getName]] < 0 } {
        lappend pending [$other getName]
      }
    } else {
      foreach load [$other getITerms] {
        set load_inst [$load getInst]
        if { $load_inst ne $driver } {
          lappend removed [list [$load_inst getName] [[$load_inst getMaster] getName] "antenna diode of a removed net"]
          odb::dbInst_destroy $load_inst
        }
      }
      odb::dbNet_destroy $other
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName] "dead gate of a replaced cone"]
  odb::dbInst_destroy $driver
}

# Nets left with neither driver nor load go too.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

global_connect

# LISTS
set handle [open $::env(ECO_CELLS) w]
foreach entry $added {
  puts $handle "added\t[join $entry \t]"
}
foreach entry $removed {
  puts $handle "removed\t[join $entry \t]"
}
close $handle

# Chain files name instances without the database's escapes.
set handle [open $::env(ECO_RENAMED) w]
foreach entry $renamed {
  puts $handle [join $entry \t]
}
close $handle

set handle [open $::env(ECO_TOUCHED) w]
foreach name [lsort -unique $touched] {
  if { [$block findNet $name] ne "NULL" } {
    puts $handle $name
  }
}
close $handle

utl::info FLW 70 "[llength $added] cells added, [llength $removed] removed, $tie_count tie cells"
write_db $::env(ECO_ODB)
