# deliberate test bug: a spare group whose inputs are all on its tie, except the clock of its second
# flop, which is left on the clk_core leaf net of the first clock sink found.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_g99_tie0]
set tie_net [odb::dbNet_create $block spare_g99_tie]
[$tie findITerm LO] connect $tie_net
foreach {name master} {flop0 sdfrtp_1 flop1 sdfrtp_1 nand0 nand2_1 diode0 diode_2} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] spare_g99_$name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}

set leaf ""
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  foreach clock [get_property $pin clocks] {
    if {$leaf eq "" && [get_name $clock] eq "clk_core"} {
      set leaf [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set clock_pin [[$block findInst spare_g99_flop1] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet $leaf]
puts "untied spare input spare_g99_flop1/CLK"
