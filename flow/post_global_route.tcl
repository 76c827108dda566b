# Antenna repair gets a 30% margin on the ratios, since each later repair
# costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30

# Hold and antenna repair at this stage add cells after the last slew repair,
# so the slew and capacitance limits are repaired once more on the routed
# estimate.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
