set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr { round([ord::microns_to_dbu 0.005]) }]

# KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend keepout [$blockage getBBox]
  }
}

# MACRO RULES
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 40 "$name is not fixed in place"
    incr faults
  }
  if { [$inst getOrient] ni {R0 MX} } {
    utl::warn FLW 41 "$name has orientation [$inst getOrient], not R0 or MX"
    incr faults
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    utl::warn FLW 42 "$name is off the manufacturing grid"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 43 "$name leaves the core"
    incr faults
  }
  foreach area $keepout {
    if { [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
         && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax] } {
      utl::warn FLW 44 "$name overlaps the keep-out"
      incr faults
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::warn FLW 45 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}
if { $faults > 0 } {
  utl::error FLW 46 "$faults macro placement faults"
}
utl::info FLW 47 "[llength $macros] macros placed legally"
