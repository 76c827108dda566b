# RELEASE 1.6 SOURCES
# Release 1.6 is release 1.4 with the patches in r16/ applied, in name order, to a copy of release
# 1.4's sources in build/r16/src. The metal trial takes release 1.6's copy and its own patches in
# r16_metal/. Release 1.4's copy never sees either.
R16_DIR := build/r16
R16_SRC := $(R16_DIR)/src
R16_PATCHES = $(sort $(wildcard r16/*.patch))
R16_METAL_DIR := build/r16_metal
R16_METAL_SRC := $(R16_METAL_DIR)/src
R16_METAL_PATCHES = $(sort $(wildcard r16_metal/*.patch))

.PHONY: r16-source r16-metal-source
r16-source: r14-source
	$(call patched_copy,$(R14_SRC),$(R16_SRC),$(R16_PATCHES),r16)

r16-metal-source: r16-source
	$(call patched_copy,$(R16_SRC),$(R16_METAL_SRC),$(R16_METAL_PATCHES),r16_metal)
