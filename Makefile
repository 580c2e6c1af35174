# ============================================================================
# Makefile
# Build, test and sign-off targets of Mistle-IRP
# ============================================================================

SHELL := /bin/bash

NUM_THREADS ?= 8
SIGNOFF     ?= signoff
CONFIG      ?= signoff/irp.toml

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
-include model/model.mk
include eco/eco.mk

.PHONY: check function early signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: function place early floorplan-check a1-function

# ----------------------------------------------------------------------------
# Function: lock, design.json, bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	$(SIGNOFF) run $(CONFIG) -j $(NUM_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# ----------------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------------

early: place
	$(SIGNOFF) run $(CONFIG) -j $(NUM_THREADS) --early $(IRP_BUILD)/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# The command and the project's own checks all run on the final database,
# and every failure is printed before the target fails.
FINAL_DB   = $(IRP_BUILD)/6_final.odb
FINAL_SPEF = $(IRP_BUILD)/5_eco.spef
OWN_CHECKS = insertion-check spares-check scan-shift vt-check util-check xcheck
OWN_ON_FINAL = INSERTION_DB=$(FINAL_DB) INSERTION_SPEF=$(FINAL_SPEF) SPARES_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(IRP_BUILD)/4_cts_chains.txt CHECK_DATABASE=$(FINAL_DB)

signoff: final
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/irp || status=1; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(OWN_ON_FINAL) > build/signoff/$$check.log 2>&1; then \
	        echo "PASS  $$check"; \
	    else \
	        echo "FAIL  $$check, see build/signoff/$$check.log"; status=1; \
	    fi; \
	done; \
	exit $$status
