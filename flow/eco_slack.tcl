set flow_dir [file dirname [info script]]
source $flow_dir/eco_timing.tcl
eco_read_parasitics
eco_read_constraints

# WORST SLACK BY CORNER, CLOCK AND ECO REGISTER
# One line for each figure, read by the report.
set handle [open $::env(ECO_SLACK) w]
foreach corner $eco_corners {
  puts $handle [format "%s %s setup %.3f tns %.3f hold %.3f" $eco_mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}

proc group_slacks { arguments } {
  set text [with_output_to_variable report [list report_checks {*}$arguments -format slack_only -digits 3]]
  set slacks {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack] } {
      dict set slacks $group $slack
    }
  }
  return $slacks
}

dict for {group slack} [group_slacks {-path_delay max -scenes ss_100C_1v60}] {
  puts $handle "$eco_mode clock $group setup_ss $slack"
}
dict for {group slack} [group_slacks {-path_delay min -scenes ff_n40C_1v95}] {
  puts $handle "$eco_mode clock $group hold_ff $slack"
}

# The ECO's own registers, where the plan names any that the database holds.
set pins {}
if { [info exists ::env(ECO_PLAN)] } {
  set plan [open $::env(ECO_PLAN) r]
  while { [gets $plan line] >= 0 } {
    lassign [split $line] kind name
    if { $kind in {register retype replace} } {
      set inst [[ord::get_db_block] findInst $name]
      if { $inst ne "NULL" } {
        foreach pin {D DE} {
          if { [$inst findITerm $pin] ne "NULL" } {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
          }
        }
      }
    }
  }
  close $plan
}
if { [llength $pins] > 0 } {
  foreach {kind corner} {max ss_100C_1v60 min ff_n40C_1v95} {
    set worst ""
    foreach slack [dict values [group_slacks [list -path_delay $kind -scenes $corner -to $pins]]] {
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    puts $handle "$eco_mode eco_registers [expr { $kind eq "max" ? "setup_ss" : "hold_ff" }] $worst"
  }
}
close $handle
