# The 75 MHz grade of release 1.4 runs release 1.0's flow, hooks and settings.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/config.mk
include $(PROJECT_DIR)/flow/r14/common.mk
