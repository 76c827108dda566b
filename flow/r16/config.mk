# The 75 MHz grade of release 1.6 runs release 1.0's flow, hooks and settings.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/flow/r16/common.mk

# ROUTING
# Gcell edges that may still overflow before detailed routing, outside the register channel:
# a listed miss of the zero target (signoff/pending).
export R16_OVERFLOW_LISTED = 10
