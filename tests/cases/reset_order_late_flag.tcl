# deliberate test bug: the net into the late reset flag's D pin takes 15 ns, more than a clk_core
# period, as if the flag hung from the far end of the reset tree and took the fall an edge late.
set victim [lindex $::order_flag_data 0]
set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $victim 15.0
set ::order_injected "[get_full_name $victim] 15.0 ns from [get_full_name $driver]"
puts "slowed the flag's D net at $::order_injected"
