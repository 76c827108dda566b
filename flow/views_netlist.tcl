read_db $::env(VIEWS_DB)

# CELLS WITHOUT SIGNAL PINS
# Taps, fill and decap cells have supply pins only. They are left out of the netlist for timing
# and simulation, which keeps every cell that the parasitics name, antenna diodes included.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] masters without signal pins: [lsort $physical]"

# NETLISTS
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# The physical netlist keeps every cell and the supply connections, for LVS at the top.
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
