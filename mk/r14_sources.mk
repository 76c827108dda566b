# RELEASE 1.4 SOURCES
# Release 1.4 is release 1.3 with the patches in r14/ applied, in name order, to a copy of release
# 1.3's sources in build/r14/src. The metal trial takes release 1.4's copy and its own patches in
# r14_metal/. Earlier copies never see either. ECO2_SRC is set in the Makefile, so names here are
# expanded late and the keys are worked out in the recipes.
R14_DIR := build/r14
R14_SRC := $(R14_DIR)/src
R14_PATCHES = $(sort $(wildcard r14/*.patch)) $(sort $(wildcard r151/*.patch))
R14_METAL_DIR := build/r14_metal
R14_METAL_SRC := $(R14_METAL_DIR)/src
R14_METAL_PATCHES = $(sort $(wildcard r14_metal/*.patch))

# $(call patched_copy,from,to,patches,label)
define patched_copy
	+@key=$$({ cat /dev/null $(3); ls $(1)/key-*; } | sha256sum | cut -c1-16); \
	if [ ! -e $(2)/key-$$key ]; then \
		rm -rf $(2) && mkdir -p $(dir $(2)) && cp -r $(1) $(2) && rm -f $(2)/key-* && \
		for patch in $(3); do \
			echo "$(4): $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(2) < $$patch || exit 1; \
		done && touch $(2)/key-$$key; \
	fi
endef

.PHONY: r14-source r14-metal-source
r14-source: eco2-source
	$(call patched_copy,$(ECO2_SRC),$(R14_SRC),$(R14_PATCHES),r14)

r14-metal-source: r14-source
	$(call patched_copy,$(R14_SRC),$(R14_METAL_SRC),$(R14_METAL_PATCHES),r14_metal)
