# ============================================================================
# flow.mk
# Make targets of the irp physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
NUM_THREADS ?= 8
N_INT       ?= 2
IRP_VT      ?= LVT SLVT
IRP_BUILD   ?= build/irp
IRP_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

YOSYS    ?= yosys
OPENROAD ?= openroad

export FLOW_HOME NUM_THREADS IRP_VT IRP_BUILD IRP_RTL
export IRP_N_INT = $(N_INT)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS     = design.json $(IRP_RTL) flow/synth.tcl flow/abc_speed.script
FLOORPLAN_INPUTS = $(IRP_BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                   constraints/irp_func.sdc constraints/irp_common.sdc
PLACE_INPUTS     = $(IRP_BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl \
                   constraints/irp_func.sdc constraints/irp_common.sdc
GROUTE_INPUTS    = $(IRP_BUILD)/3_place.odb flow/setup.tcl flow/groute.tcl
PICTURE_INPUTS   = $(IRP_BUILD)/3_place.odb flow/setup.tcl flow/picture.tcl

# A stage runs again only when the content of its inputs or settings changes.
# The hash of what it last ran on is kept beside its output. Report scripts
# are left out, since no database depends on them.
define stage
	@mkdir -p $(IRP_BUILD)/logs
	@hash=$$( (echo "$(NUM_THREADS) $(N_INT) $(IRP_VT)"; cat $(2)) | sha256sum | cut -c1-32 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(notdir $(1)) is up to date"; \
	else \
	    rm -f $(1).hash; \
	    echo "Running $(3) for $(notdir $(1))"; \
	    $(3) > $(IRP_BUILD)/logs/$(4).log 2>&1 || { tail -40 $(IRP_BUILD)/logs/$(4).log; exit 1; }; \
	    echo "$$hash" > $(1).hash; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place groute picture

synth:
	$(call stage,$(IRP_BUILD)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS) -c flow/synth.tcl,1_synth)

floorplan: synth
	$(call stage,$(IRP_BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_floorplan)

place: floorplan
	$(call stage,$(IRP_BUILD)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD) -no_init -exit flow/place.tcl,3_place)

groute: place
	$(call stage,$(IRP_BUILD)/3_groute.odb,$(GROUTE_INPUTS),$(OPENROAD) -no_init -exit flow/groute.tcl,3_groute)

picture: groute
	$(call stage,$(IRP_BUILD)/irp_layout.png,$(PICTURE_INPUTS),QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/picture.tcl,picture)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: floorplan-check

# The check runs on the placed database, then must fail on a copy of the
# floorplan with a turned table macro and a link pin on the wrong edge.
floorplan-check: place
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(OPENROAD) -no_init -exit tests/cases/bad_floorplan.tcl > $(IRP_BUILD)/logs/bad_floorplan.log 2>&1
	@if CHECK_DB=$(IRP_BUILD)/cases/bad_floorplan.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	        > $(IRP_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "check_floorplan passed a wrong floorplan"; exit 1; \
	fi
	@grep -q "^FAIL  table_macros" $(IRP_BUILD)/logs/check_bad.log && grep -q "^FAIL  pin_sides" $(IRP_BUILD)/logs/check_bad.log \
	    || { echo "check_floorplan missed a planted fault"; cat $(IRP_BUILD)/logs/check_bad.log; exit 1; }
	@grep "^FAIL" $(IRP_BUILD)/logs/check_bad.log
	@echo "check_floorplan failed on the wrong floorplan as it must"
