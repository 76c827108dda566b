# RELEASE 1.5 SOURCES
# The compact derivative is release 1.4 with the patches in compact/ applied, in name order, to a
# copy of release 1.4's sources in build/compact/src. Release 1.4's copy never sees them.
COMPACT_DIR := build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES = $(sort $(wildcard compact/*.patch))

.PHONY: compact-source
compact-source: r14-source
	$(call patched_copy,$(R14_SRC),$(COMPACT_SRC),$(COMPACT_PATCHES),compact)
