# Taps, fill and decap cells carry no logic, so the netlist for equivalence
# and simulation leaves them out.
read_db $::env(ODB_FILE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
