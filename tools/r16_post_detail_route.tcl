# After the keep-out edge is cleared, laypnr's routed repair mends the slew and capacitance
# limits that detailed routing's detours break: nets between the south and middle bands that
# cross the pulse row through the wire-only channels ran up to 1.7 mm and reached 0.85 ns at ss
# (run K7E). It extracts, repairs and routes again, and keeps only rounds that improve.
source [file join [file dirname [file normalize [info script]]] .. flow r16 post_detail_route.tcl]
# Its limits keep the placement repair's margins, since sign-off's extraction read up to 13% more
# slew than the flow's.
repair_routed_timing -rounds 3 -skip_hold \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
