read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]

# CELLS OF THE START
# Every cell, fill included, must keep its master, place and orientation.
proc cell_census { block } {
  set census [dict create]
  foreach inst [$block getInsts] {
    dict set census [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $census
}
set start [cell_census $block]

# NAMES AND PLACES
# The database escapes the brackets of hierarchical names; the trial list and the settings do not.
proc find_inst { block name } {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net { block name } {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    set net [$block findNet $name]
  }
  return $net
}

proc plain { object } {
  string map {\\ {}} [$object getName]
}

proc pin_name { iterm } {
  return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc manhattan { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc single_pin { inst io } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ($io eq "input" && [$iterm isInputSignal]) || ($io eq "output" && [$iterm isOutputSignal]) } {
      lappend found $iterm
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 160 "[plain $inst] has [llength $found] signal ${io}s, not one"
  }
  return [lindex $found 0]
}

proc tie_driven { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {__conb_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# TRIAL LIST
# One entry a line: the read data bit's net, then each spare inverter in path order with its group.
# A spare diode line also names the net that the diode protects. Blank lines and lines starting
# with # are skipped.
set bit_name {}
set listed {}
set diodes {}
set list_file [open $::env(METAL_TRIAL)]
set number 0
foreach line [split [read $list_file] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  switch -- [lindex $words 0] {
    bit {
      if { [llength $words] != 2 || $bit_name ne {} } {
        utl::error FLW 161 "$::env(METAL_TRIAL):$number: one bit line with one net name is expected"
      }
      set bit_name [lindex $words 1]
    }
    spare {
      if { [llength $words] ni {3 4} || ![string match "spare_[lindex $words 1]_*" [lindex $words 2]] } {
        utl::error FLW 162 "$::env(METAL_TRIAL):$number: a spare line gives a group and a spare of that group"
      }
      if { [llength $words] == 4 } {
        lappend diodes [lrange $words 1 3]
      } else {
        lappend listed [lrange $words 1 2]
      }
    }
    default {
      utl::error FLW 163 "$::env(METAL_TRIAL):$number: cannot read '$line'"
    }
  }
}
close $list_file
if { $bit_name eq {} || [llength $listed] != 2 } {
  utl::error FLW 164 "$::env(METAL_TRIAL) must name the bit and two spare inverters"
}
set inverters {}
foreach entry $listed {
  set inst [find_inst $block [lindex $entry 1]]
  if { $inst eq "NULL" } {
    utl::error FLW 165 "listed spare [lindex $entry 1] is not in the layout"
  }
  if { ![regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]] } {
    utl::error FLW 166 "listed spare [lindex $entry 1] is a [[$inst getMaster] getName], not an inverter"
  }
  lappend inverters $inst
}
set diode_insts {}
foreach entry $diodes {
  set inst [find_inst $block [lindex $entry 1]]
  if { $inst eq "NULL" || ![regexp {__diode_[0-9]+$} [[$inst getMaster] getName]] } {
    utl::error FLW 191 "listed spare [lindex $entry 1] with a net is not a spare diode in the layout"
  }
  if { ![tie_driven [[single_pin $inst input] getNet]] } {
    utl::error FLW 192 "[lindex $entry 1] is already in use: its input is not on a tie cell"
  }
  lappend diode_insts $inst
}

# READ REGISTER AND MULTIPLEXER PIN
# The bit's net is driven by the read register; of its loads, the register pins are scan inputs of
# the chain and stay, and the one load in logic is the read multiplexer's input.
set read_net [find_net $block $bit_name]
if { $read_net eq "NULL" } {
  utl::error FLW 167 "no net $bit_name"
}
set register_pin {}
set mux_pins {}
foreach iterm [$read_net getITerms] {
  if { [$iterm isOutputSignal] } {
    lappend register_pin $iterm
  } elseif { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] } {
    lappend mux_pins $iterm
  }
}
if { [llength $register_pin] != 1 || ![[[[lindex $register_pin 0] getInst] getMaster] isSequential] } {
  utl::error FLW 168 "$bit_name is not driven by one register"
}
set register_pin [lindex $register_pin 0]
if { [llength $mux_pins] != 1 } {
  utl::error FLW 169 "$bit_name has [llength $mux_pins] loads in logic, not one multiplexer pin"
}
set mux_pin [lindex $mux_pins 0]
set mux_inputs 0
foreach iterm [[$mux_pin getInst] getITerms] {
  if { [$iterm isInputSignal] } {
    incr mux_inputs
  }
}
# A single-input cell here is a repair buffer in front of the multiplexer, which the rule does not
# follow; another bit is then chosen.
if { $mux_inputs < 2 } {
  utl::error FLW 170 "[pin_name $mux_pin] is a single-input cell, not the read multiplexer"
}
set register_xy [pin_centre $register_pin]
set mux_xy [pin_centre $mux_pin]
utl::info FLW 171 "read register [pin_name $register_pin] at ([join $register_xy {, }]) um,\
  multiplexer pin [pin_name $mux_pin] at ([join $mux_xy {, }]) um"

# NEAREST GROUP
# The group whose two free inverters lie nearest, in Manhattan distance, to the midpoint of the
# register pin and the multiplexer pin; the list must name that group's inverters.
set midpoint [list [expr { ([lindex $register_xy 0] + [lindex $mux_xy 0]) / 2.0 }] \
  [expr { ([lindex $register_xy 1] + [lindex $mux_xy 1]) / 2.0 }]]
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([^_]+)_inv[0-9]+$} [plain $inst] -> group] && \
       [tie_driven [[single_pin $inst input] getNet]] } {
    dict lappend groups $group $inst
  }
}
set nearest {}
set nearest_distance {}
dict for { group members } $groups {
  if { [llength $members] < 2 } {
    continue
  }
  set members [lrange [lsort -command {apply {{a b} { string compare [plain $a] [plain $b] }}} $members] 0 1]
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [inst_centre $inst] ix iy
    set x [expr { $x + $ix / 2.0 }]
    set y [expr { $y + $iy / 2.0 }]
  }
  set distance [manhattan $midpoint [list $x $y]]
  if { $nearest eq {} || $distance < $nearest_distance } {
    set nearest $group
    set nearest_distance $distance
  }
}
if { $nearest eq {} } {
  utl::error FLW 172 "no spare group has two free inverters"
}
utl::info FLW 173 "nearest group with two free inverters: $nearest,\
  [format %.1f $nearest_distance] um from the midpoint ([format %.2f [lindex $midpoint 0]],\
  [format %.2f [lindex $midpoint 1]]) um"
foreach entry $listed inst $inverters {
  if { [lindex $entry 0] ne $nearest } {
    utl::error FLW 174 "the list names [lindex $entry 1] of group [lindex $entry 0], but the nearest group is $nearest"
  }
  if { ![tie_driven [[single_pin $inst input] getNet]] } {
    utl::error FLW 175 "[lindex $entry 1] is already in use: its input is not on a tie cell"
  }
  if { [[single_pin $inst output] getNet] ne "NULL" } {
    utl::error FLW 176 "[lindex $entry 1] already drives [plain [[single_pin $inst output] getNet]]"
  }
  set spare_xy [inst_centre $inst]
  utl::info FLW 177 "[lindex $entry 1] at ([join $spare_xy {, }]) um:\
    [format %.1f [manhattan $spare_xy $register_xy]] um from the register pin,\
    [format %.1f [manhattan $spare_xy $mux_xy]] um from the multiplexer pin"
}
lassign $inverters first second
set group_net [[single_pin $first input] getNet]
if { [[single_pin $second input] getNet] ne $group_net } {
  utl::error FLW 178 "the two listed inverters are not on one tie net"
}

# REVISION BIT
# The bit's net moves from one output of its own tie cell to the other; no cell changes.
set tie [find_inst $block $::env(METAL_TIE)]
if { $tie eq "NULL" } {
  utl::error FLW 179 "no tie cell $::env(METAL_TIE)"
}
set from [$tie findITerm $::env(METAL_FROM_PIN)]
set to [$tie findITerm $::env(METAL_TO_PIN)]
set revision_net [$from getNet]
if { $revision_net eq "NULL" } {
  utl::error FLW 180 "$::env(METAL_TIE)/$::env(METAL_FROM_PIN) drives no net"
}
# The other output may hold a net of its own with no load, which goes.
set unloaded_net [$to getNet]
if { $unloaded_net ne "NULL" } {
  if { [llength [$unloaded_net getITerms]] > 1 || [llength [$unloaded_net getBTerms]] > 0 } {
    utl::error FLW 181 "$::env(METAL_TIE)/$::env(METAL_TO_PIN) already drives [plain $unloaded_net]"
  }
}
utl::info FLW 182 "[plain $revision_net] moves from $::env(METAL_FROM_PIN) to $::env(METAL_TO_PIN) of $::env(METAL_TIE)"

# GLOBAL ROUTING
# The layout keeps the ties, the spares and their nets from repair; the change lifts that for its
# own edit and sets it again afterwards. Only the nets whose pins change get a new global route,
# and their old wires are then removed for the router.
source [file join [file dirname [file normalize [info script]]] .. fastroute.tcl]
set held [list $tie $revision_net $first $second $group_net $read_net [$mux_pin getInst]]
foreach inst $diode_insts {
  lappend held $inst
  if { [lsearch -exact $held [[single_pin $inst input] getNet]] < 0 } {
    lappend held [[single_pin $inst input] getNet]
  }
}
set kept [dict create]
foreach object $held {
  dict set kept $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}
global_route -start_incremental

if { $unloaded_net ne "NULL" } {
  $unloaded_net setDoNotTouch 0
  $to disconnect
  if { [$unloaded_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$unloaded_net getWire]
  }
  odb::dbNet_destroy $unloaded_net
}
$from disconnect
$to connect $revision_net

set inverted_net [odb::dbNet_create $block metal_trial_inverted]
set restored_net [odb::dbNet_create $block metal_trial_restored]
[single_pin $first input] disconnect
[single_pin $first input] connect $read_net
[single_pin $first output] connect $inverted_net
[single_pin $second input] disconnect
[single_pin $second input] connect $inverted_net
[single_pin $second output] connect $restored_net
$mux_pin disconnect
$mux_pin connect $restored_net
utl::info FLW 183 "[plain $read_net] goes to [pin_name [single_pin $first input]],\
  [pin_name [single_pin $first output]] drives [plain $inverted_net] to [pin_name [single_pin $second input]],\
  [pin_name [single_pin $second output]] drives [plain $restored_net] to [pin_name $mux_pin]"

# Listed diodes leave their tie for the net that they protect.
set diode_nets {}
foreach entry $diodes inst $diode_insts {
  set protected [find_net $block [lindex $entry 2]]
  if { $protected eq "NULL" } {
    utl::error FLW 193 "[lindex $entry 1] is listed for [lindex $entry 2], which is no net"
  }
  lappend diode_nets [[single_pin $inst input] getNet]
  [single_pin $inst input] disconnect
  [single_pin $inst input] connect $protected
  utl::info FLW 194 "[lindex $entry 1] protects [plain $protected]"
}

global_route -end_incremental -congestion_report_file $::env(METAL_REPORTS)/congestion_metal.rpt
dict for { object value } $kept {
  $object setDoNotTouch $value
}
$inverted_net setDoNotTouch 1
$restored_net setDoNotTouch 1

# ANTENNAS ON THE GLOBAL ROUTES
# Layer changes only: no diode is inserted here, since a metal-only change cannot add a cell.
repair_antennas -jumper_only

set touched [list $revision_net $group_net $read_net $inverted_net $restored_net]
foreach net $diode_nets {
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTING
set drc_report $::env(METAL_REPORTS)/metal_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set drc_file [open $drc_report]
set drc_text [read $drc_file]
close $drc_file
if { [string length [string trim $drc_text]] > 0 } {
  utl::error FLW 184 "[regexp -all -line {^\s*violation type} $drc_text] routing violations after the metal change,\
    see $drc_report"
}
foreach net $touched {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 185 "[plain $net] has no wire after detailed routing"
  }
}

# A fault left after the layer changes is mended with a spare diode, listed in the trial list with
# the net that it protects.
set violations [check_antennas -report_file $::env(METAL_REPORTS)/metal_antennas.log]
if { $violations > 0 } {
  utl::error FLW 186 "$violations nets over the antenna ratio after the metal change; list a spare diode for each"
}

# BASE LAYERS
set cells_changed 0
set end [cell_census $block]
foreach name [dict keys $start] {
  if { ![dict exists $end $name] || [dict get $end $name] ne [dict get $start $name] } {
    utl::warn FLW 187 "$name changed"
    incr cells_changed
  }
}
foreach name [dict keys $end] {
  if { ![dict exists $start $name] } {
    utl::warn FLW 188 "$name added"
    incr cells_changed
  }
}
if { $cells_changed > 0 } {
  utl::error FLW 189 "$cells_changed cells added, removed, moved or changed"
}
utl::info FLW 190 "[dict size $end] cells, none added, removed, moved or changed"

write_db $::env(METAL_ODB)
