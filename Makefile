# ============================================================================
# Makefile : build, test and sign-off targets of Hanley-ARS
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(abspath .)
BUILD  := build
CORES  ?= 8

.PHONY: all ci test lint model bench signoff-function signoff-early clean

all: ci

# ---------------------------------------------------------------------------
# Fragments by area
# ---------------------------------------------------------------------------
-include murphi/model.mk
-include tb/bench.mk
-include tools/flow.mk

# ---------------------------------------------------------------------------
# Function checks of the sign-off command
# ---------------------------------------------------------------------------
signoff-function:
	signoff run signoff/hanley_ars.toml --only lock,design,bench,mutants -j $(CORES) --out $(BUILD)/signoff/hanley_ars.function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci: signoff-function ci-flow early check-floorplan

clean:
	rm -rf $(BUILD)/*
