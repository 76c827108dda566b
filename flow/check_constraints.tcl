source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

# SDC READ
# Every warning while reading counts as a fault, so that a name that matches
# nothing stops the flow.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC_FILE)
set messages [sta::redirect_string_end]
set faults 0
foreach line [split $messages "\n"] {
  if { [regexp {WARNING|ERROR|Warning|Error} $line] } {
    puts $line
    incr faults
  }
}
if { $faults > 0 } {
  utl::error FLW 50 "$faults warnings while reading $::env(FLOW_SDC_FILE)"
}

# CONSTRAINT GAPS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]

# Spare cells have every input on a tie, so their pins are unclocked and unconstrained by design;
# the floorplan check confirms the ties. A heading stays only if a pin of the design follows it.
# A heading with no pin under it stays as well.
set kept {}
set heading ""
set listed 0
set spare_pins 0
foreach line [concat [split $messages "\n"] [list END]] {
  if { [regexp {^\s+\S} $line] } {
    incr listed
    if { [regexp {^\s+\\?spare_} $line] } {
      incr spare_pins
      continue
    }
    if { $heading ne "" } {
      lappend kept $heading
      set heading ""
    }
    lappend kept $line
  } elseif { [string trim $line] ne "" } {
    if { $heading ne "" && $listed == 0 } {
      lappend kept $heading
    }
    set heading [expr { $line eq "END" ? "" : $line }]
    set listed 0
  }
}
if { $spare_pins > 0 } {
  utl::info FLW 53 "$spare_pins pins of spare cells left out"
}
set messages [join $kept "\n"]
if { $messages ne "" } {
  puts $messages
  utl::error FLW 51 "check_setup found unconstrained or unclocked pins in $::env(CHECK_ODB)"
}
utl::info FLW 52 "$::env(FLOW_SDC_FILE) reads cleanly on $::env(CHECK_ODB), every endpoint is constrained"
