# ============================================================================
# Makefile : build, test and sign-off targets of Hanley-ARS
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
CORES  ?= 8

.PHONY: all ci test signoff-function signoff signoff-slice signoff-top clean

all: ci

# ---------------------------------------------------------------------------
# Fragments by area
# ---------------------------------------------------------------------------
include flow/flow.mk
include tb/bench.mk
include murphi/model.mk
include scripts/checks.mk
include eco/eco.mk
include flow/stepping_b.mk

# ---------------------------------------------------------------------------
# Function checks of the sign-off command
# ---------------------------------------------------------------------------
signoff-function:
	signoff run signoff/hanley_ars.toml --only lock,design,bench,mutants,coverage -j $(CORES) \
	  --out $(BUILD)/signoff/hanley_ars.function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
test ci: signoff-function ci-flow early check-floorplan

clean:
	rm -rf $(BUILD)/*
