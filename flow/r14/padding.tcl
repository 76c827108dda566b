source [file join [file dirname [file normalize [info script]]] .. padding.tcl]

# REGISTER CHANNEL
# The register port, the bridge and the capture read mux crowd the channel under the north pins,
# whose rows then hold too few free horizontal tracks (G3, and the first release 1.4 runs). A site
# of padding on each side of every cell there spreads them along the channel.
set channel_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isFixed] || ![[$inst getMaster] isCore] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y >= [ord::microns_to_dbu 1905.2] && $x >= [ord::microns_to_dbu 1100.0] && $x <= [ord::microns_to_dbu 1650.0] } {
    lappend channel_cells [$inst getName]
  }
}
if { [llength $channel_cells] > 0 } {
  set_placement_padding -instances [get_cells $channel_cells] -left $::env(R14_CHANNEL_PADDING) -right $::env(R14_CHANNEL_PADDING)
}
utl::info FLW 42 "[llength $channel_cells] cells of the register channel padded"
