# The 90 MHz grade of release 1.4 runs the 90 MHz grade's flow and settings.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_DIR)/flow/grade90/config.mk
include $(PROJECT_DIR)/flow/r14/common.mk
