# deliberate test bug: the clk_core leaf net of the latest sink carries an extra 1 pF, as a long clock
# branch would.
set victim ""
set latest -1.0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "clk_core"} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
        set victim $pin
      }
    }
  }
}
set net [get_nets -of_objects $victim]
set_load 1.0 $net
puts "slowed leaf [get_full_name $net] at [get_full_name $victim]"
