# SUPPLIES
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMS
# The met5 straps cross each macro and land on the met4 sides of its ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX} \
  -halo {2 2 2 2} -grid_over_boundary -default
add_pdn_connect -grid sram -layers {met4 met5}
