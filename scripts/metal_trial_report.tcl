# DESIGN
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_def $::env(TRIAL_DEF)

# PARASITICS
# Without a SPEF the wires are estimated from the placement.
proc load_parasitics {} {
  if {$::env(TRIAL_SPEF) eq ""} {
    source $::env(TRIAL_RC)
    estimate_parasitics -placement
  } else {
    read_spef $::env(TRIAL_SPEF)
  }
}
load_parasitics

# CONSTRAINTS
# The port budgets are taken from the built tree, as at sign-off. The parasitics are loaded again
# because the constraints set loads after the first reading.
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
load_parasitics

set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
puts $out "SPEF [expr {$::env(TRIAL_SPEF) eq {} ? {none} : $::env(TRIAL_SPEF)}]"

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {box} {
  format "%.3f %.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# PATH PINS
# The read register drives the bit's net. On the trial the path runs from it through the listed
# spares in order, and the multiplexer pin is the last spare's one load; on the start layout the
# pin is given.
set bit_net [$block findNet [string map {[ \\[ ] \\]} $::env(TRIAL_BIT)]]
if {$bit_net eq "NULL"} {
  puts "no net $::env(TRIAL_BIT)"
  exit 1
}
set register NULL
foreach iterm [$bit_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register $iterm
  }
}
if {$register eq "NULL"} {
  puts "$::env(TRIAL_BIT) has no driver"
  exit 1
}
set through [list "[[$register getInst] getName]/[[$register getMTerm] getName]"]
puts $out "REGISTER [plain [lindex $through 0]] [centre [$register getBBox]]"

set last $bit_net
foreach name $::env(TRIAL_SPARES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [output_of $inst] eq "NULL"} {
    puts "no spare $name with an output"
    exit 1
  }
  set output [output_of $inst]
  lappend through "$name/[[$output getMTerm] getName]"
  puts $out "SPARE $name [centre [$inst getBBox]]"
  set last [$output getNet]
}

if {$::env(TRIAL_SPARES) ne ""} {
  set loads {}
  if {$last ne "NULL"} {
    foreach iterm [$last getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1} {
    puts "the last spare drives [llength $loads] loads, not the multiplexer pin alone"
    exit 1
  }
  set mux [lindex $loads 0]
  set mux_name "[[$mux getInst] getName]/[[$mux getMTerm] getName]"
} else {
  set mux_name $::env(TRIAL_MUX_PIN)
  set slash [string last / $mux_name]
  set mux_inst [$block findInst [string map {[ \\[ ] \\]} [string range $mux_name 0 [expr {$slash - 1}]]]]
  if {$mux_inst eq "NULL"} {
    puts "no multiplexer cell for $mux_name"
    exit 1
  }
  set mux [$mux_inst findITerm [string range $mux_name [expr {$slash + 1}] end]]
  set mux_name "[$mux_inst getName]/[[$mux getMTerm] getName]"
}
lappend through $mux_name
puts $out "MUX [plain $mux_name] [centre [$mux getBBox]]"

# SLACK THROUGH THE PATH
set arguments {}
foreach pin $through {
  lappend arguments -through [get_pins $pin]
}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "PATH $delay none - -"
    continue
  }
  set path [lindex $paths 0]
  puts $out "PATH $delay [get_property $path slack] [plain [get_full_name [get_property $path startpoint]]]\
    [plain [get_full_name [get_property $path endpoint]]]"
  report_checks -path_delay $delay {*}$arguments -fields {slew cap input_pins} -digits 3 \
    > $::env(TRIAL_OUT).$delay.rpt
}
puts $out "END"
close $out
