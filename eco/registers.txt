# New CTRL bit CAPTURE_ON_DROP and STATUS bit CAPTURE_TRIGGERED
u_core_regs.capture_on_drop
u_core_regs.capture_triggered
# New arm flag and 10-bit count of capture writes after the dropped peak
u_core_regs.trigger_armed
u_core_regs.trigger_count[*]
# The stop clears CAPTURE_RUN, and CAPTURE_TRIGGERED holds off a restart and its pointer clear
u_core_regs.capture_run
u_core_regs.capture_clear
# CTRL and STATUS reads return the new bits
u_core_regs.read_data[3]
u_core_regs.read_data[7]
