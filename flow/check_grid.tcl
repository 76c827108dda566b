# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      utl::warn FLW 10 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 11 "$unconnected supply pins are on no net"
}

# GRID
check_power_grid -net VPWR
check_power_grid -net VGND
