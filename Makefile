# ============================================================================
# Makefile
# Build, test and sign-off targets of Mistle-IRP
# ============================================================================

SHELL := /bin/bash

NUM_THREADS ?= 8
SIGNOFF     ?= signoff
CONFIG      ?= signoff/irp.toml

include flow/flow.mk
-include model/model.mk

.PHONY: check function early floorplan-check own-checks lint

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: function place early floorplan-check own-checks

# ----------------------------------------------------------------------------
# Function: lock, design.json and every bench run on the RTL
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) --early $(IRP_BUILD)/3_place.odb --out build/signoff/early
