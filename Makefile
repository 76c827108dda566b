# Each stage leaves a stamp named after a hash of its input files and settings, so a stage is
# redone when that content changes, not when a date does, and a fresh checkout builds it all.
content_key = $(shell { cat $(1); printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

SIGNOFF_CONFIG := signoff/cfr.toml
SIGNOFF_THREADS ?= 4
EARLY_DESIGN ?= build/synth/cfr.v

.PHONY: all ci synth equiv early bench signoff
.DEFAULT_GOAL := all

# SYNTHESIS, LAYOUT AND SIMULATION
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk

all: gds

floorplan: synth

# CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,goals --out build/signoff/bench

early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN) --out build/signoff/early -j $(SIGNOFF_THREADS)

ci: bench early equiv place-ci

# SIGN-OFF
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
