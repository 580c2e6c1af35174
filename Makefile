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
include scripts/equiv_cones.mk
-include model/model.mk
include eco/eco.mk
include eco/a1_flow.mk

.PHONY: check function early signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: function bench-random bench-random-bad place early floorplan-check a1-function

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

# The command and the project's own checks all run on the final database
# of each level, and every failure is printed before the target fails.
FINAL_DB   = $(IRP_BUILD)/6_final.odb
FINAL_SPEF = $(IRP_BUILD)/5_fix.spef
OWN_CHECKS = insertion-check spares-check scan-shift vt-check util-check xcheck xcheck-route-bad bench-random views views-check
OWN_ON_FINAL = INSERTION_DB=$(FINAL_DB) INSERTION_SPEF=$(FINAL_SPEF) SPARES_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB) SCAN_CHAINS=$(IRP_BUILD)/4_cts_chains.txt CHECK_DATABASE=$(FINAL_DB)

# A1 keeps A0's chains and cells, so its utilization is A0's, and its RTL
# differs only in the patched cones. Each change alone is proved on A0's
# final database of the same build.
A1_FINAL_DB   = $(A1_BUILD)/6_final.odb
A1_OWN_CHECKS = insertion-check scan-shift vt-check a1-count spares-check-a1 spares-check-a1-bad device-compare \
                views-a1 a1-equiv-cones a1-proof-a a1-proof-b a1-proof-bad
OWN_ON_A1 = INSERTION_DB=$(A1_FINAL_DB) INSERTION_SPEF=$(A1_BUILD)/5_route.spef SCAN_DB=$(A1_FINAL_DB) \
            SCAN_CHAINS=$(IRP_BUILD)/4_cts_chains.txt SCAN_WORK=$(A1_BUILD)/scan_shift \
            CHECK_DATABASE=$(A1_FINAL_DB) CHECKS_BUILD=build/checks_a1

# $(1) configuration, $(2) output name, $(3) own checks, $(4) their settings.
# The own checks run one after another beside the command, which spends
# most of its time on one long check, and read only the final databases.
define signoff_level
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(1) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 & \
	command=$$!; \
	for check in $(3); do \
	    if $(MAKE) --no-print-directory $$check $(4) > build/signoff/$(2)_$$check.log 2>&1; then \
	        echo "PASS  $(2) $$check"; \
	    else \
	        echo "FAIL  $(2) $$check, see build/signoff/$(2)_$$check.log"; status=1; \
	    fi; \
	done; \
	wait $$command || status=1; \
	cat build/signoff/$(2).log; \
	exit $$status
endef

.PHONY: signoff-a0 signoff-a1

signoff: signoff-a0 signoff-a1

signoff-a0: final
	$(call signoff_level,$(CONFIG),irp,$(OWN_CHECKS),$(OWN_ON_FINAL))

signoff-a1: a1-synth a1-eco
	$(call signoff_level,signoff/irp_a1.toml,irp_a1,$(A1_OWN_CHECKS),$(OWN_ON_A1))

# The views of A1 are written and read back in its own folder. The check
# runs after the views are written: in one make under -j2 (run 15) it ran
# beside them and found four of them missing.
.PHONY: views-a1
views-a1:
	$(MAKE) --no-print-directory views IRP_BUILD=$(A1_BUILD)
	$(MAKE) --no-print-directory views-check IRP_BUILD=$(A1_BUILD)
