source $::env(R14_FLOORPLAN_TCL)

# REVISION TIES
# The floorplan step splits tie cells by load next, which would rename and move the revision
# ties. Each revision bit must keep its own tie cell, so that a metal-only change can move the
# bit's net from one output to the other.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_revision* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
    incr revision_ties
  }
}
utl::info FLW 40 "$revision_ties revision ties kept"
