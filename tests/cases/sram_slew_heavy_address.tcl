# deliberate test bug: the SRAM address net with the fastest edge as built carries an extra 0.5 pF,
# as a long unbuffered route to the macro would.
set fastest 1e9
foreach macro [get_cells -filter "ref_name=~sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {![string match {addr[01]*} [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew < $fastest} {
      set fastest $slew
      set victim $pin
    }
  }
}
set ::slew_victim [get_full_name $victim]
set_load 0.5 [get_nets -of_objects $victim]
puts "heavy address net at $::slew_victim, [format %.3f $fastest] ns as built"
