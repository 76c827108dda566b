lassign $argv out_dir cpg_count sdc_file grade effort
set sources [lrange $argv 5 end]

# LIBRARIES
# The slow corner comes first, since the first library sets the units. The SRAMs have a
# typical view only.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
}

# DESIGN
set_thread_count 8

# Registers keep their names and stay even where constant or equal to another, so that the
# netlist can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The grade's clk_core rate in MHz goes into the revision register, which has no default.
set rtl_options [list -top cfr -define CFR_GRADE=$grade]
if {$cpg_count ne "default"} {
  lappend rtl_options -parameter N_CPG=$cpg_count
}
read_rtl {*}$rtl_options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Always-enabled clock gates balance the free leaf groups against the gated ones, so none may go.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# Each revision bit is the net from one output of its own tie cell into the read multiplexer, so
# that a metal change can move it to the other output. The cells and these nets are kept, since
# folding the constant into the multiplexer would leave nothing to move.
set revision_ties [get_cells u_regs.u_revision.g_bit*.u_tie.u_cell]
set revision_nets [get_nets u_regs.u_revision.value*]
if {[llength $revision_ties] != 24 || [llength $revision_nets] != 24} {
  error "synth: [llength $revision_ties] revision tie cells and [llength $revision_nets] nets, not 24 of each"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets
puts "synth: [llength $revision_ties] revision tie cells and [llength $revision_nets] nets kept"

# SYNTHESIS
if {$effort eq "default"} {
  synthesize -stages $out_dir/stages
} else {
  synthesize -effort $effort -stages $out_dir/stages
}

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt

# CELL COUNTS
set counts [dict create total 0 buffers 0 inverters 0 ties 0 macros 0 area 0.0]
foreach cell [get_cells *] {
  dict incr counts total
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sky130_fd_sc_hd__conb* [get_property $cell ref_name]]} {
    dict incr counts ties
  }
}
dict set counts registers [llength [all_registers -cells]]
dict set counts logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]

set handle [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $handle "$name $value"
}
close $handle

write_netlist $out_dir/cfr.v
