source [file join [file dirname [file normalize [info script]]] padding.tcl]

# PORT BUFFERS
# Timing repair in placement can leave an input port driving flops beside the buffer that it
# put there, which sign-off refuses (scan_en on run K7E): such a port gets a buffer of its own in
# front of all its loads. Ports that drive only logic are left alone, since a port held constant
# in the functional mode, such as test_mode, gets no repair behind a new buffer (run K10).
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports
       || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [$net getITerms]
  set flops 0
  foreach load $loads {
    if { [regexp {__s?e?df[a-z0-9]*_[0-9]+$} [[[$load getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops == 0 } {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2
  utl::info FLW 158 "[$bterm getName] gets a buffer in front of its [llength $loads] loads, $flops of them flops"
}
