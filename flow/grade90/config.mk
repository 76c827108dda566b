# The 90 MHz grade runs release 1.0's flow, hooks and floorplan with the settings below, which
# follow from the shorter period.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk

# TIMING REPAIR
# Repair aims 0.1 ns past zero setup slack, about 1% of the period, since sign-off's extraction
# has read up to 50 ps less slack than the flow's estimate on routed paths.
export SETUP_SLACK_MARGIN = 0.1
