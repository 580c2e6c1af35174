# ============================================================================
# views.mk
# Hand-off views and device-layer comparison
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

IRP_TOP      ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
VIEWS         = $(IRP_BUILD)/views
VIEW_TIMEOUT ?= 3600
VIEW_INPUTS   = $(IRP_BUILD)/6_final.odb flow/setup.tcl flow/views.tcl
LAYER_MAP     = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

export IRP_TOP

VIEW_PHYSICAL = $(addprefix $(VIEWS)/$(IRP_TOP),.lef .v _pg.v _ss.spef _ff.spef)
VIEW_TIMING   = $(addprefix $(VIEWS)/$(IRP_TOP),_ss.lib _ff.lib _func.sdc _shift.sdc)
VIEW_FILES    = $(VIEWS)/$(IRP_TOP).gds $(VIEW_PHYSICAL) $(VIEW_TIMING)

.PHONY: views views-check views-check-bad device-compare device-compare-bad

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Runs flow/views.tcl as session $(1) with the settings $(2). The files $(3)
# are removed when it fails, so that make does not take them as built.
define view_session
	@mkdir -p $(VIEWS) $(IRP_BUILD)/logs
	@echo "Writing views: $(1)"
	@start=$$(date +%s); \
	$(2) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit flow/views.tcl > $(IRP_BUILD)/logs/views_$(1).log 2>&1 \
	    || { tail -40 $(IRP_BUILD)/logs/views_$(1).log; rm -f $(3); exit 1; }; \
	echo "views $(1) took $$(( $$(date +%s) - start )) s"
endef

views: $(VIEW_FILES)

$(VIEWS)/$(IRP_TOP).gds: $(IRP_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_PHYSICAL) &: $(VIEW_INPUTS)
	$(call view_session,physical,IRP_VIEW=physical,$(VIEW_PHYSICAL))

# Each corner's model is written in a session with only that corner loaded
$(VIEWS)/$(IRP_TOP)_%.lib: $(VIEWS)/$(IRP_TOP)_%.spef $(VIEW_INPUTS) constraints/irp_func.sdc constraints/irp_common.sdc
	$(call view_session,$*,IRP_VIEW=liberty IRP_CORNER=$*,$@)

$(VIEWS)/$(IRP_TOP)_%.sdc: $(VIEWS)/$(IRP_TOP)_ss.spef $(VIEW_INPUTS) constraints/irp_%.sdc constraints/irp_common.sdc
	$(call view_session,$*,IRP_VIEW=sdc IRP_MODE=$*,$@)

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

VIEWS_BAD = $(IRP_BUILD)/cases/views_bad

views-check:
	@mkdir -p $(IRP_BUILD)/logs
	@VIEWS_DIR=$(VIEWS) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_views.tcl \
	    > $(IRP_BUILD)/logs/views_check.log 2>&1; \
	status=$$?; grep "^PASS\|^FAIL" $(IRP_BUILD)/logs/views_check.log; \
	[ $$status = 0 ] || echo "FAIL  view check ended with status $$status, see $(IRP_BUILD)/logs/views_check.log"; \
	exit $$status

# The check must fail on a copy of the views with the slow model cut short
# and the shift constraints missing, and pass every other view.
views-check-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD) $(IRP_BUILD)/logs
	@for file in $(VIEW_FILES); do \
	    test -s $$file || { echo "FAIL  $$file is missing, run make views first"; exit 1; }; \
	    ln -s $$(realpath $$file) $(VIEWS_BAD)/; \
	done
	@rm $(VIEWS_BAD)/$(IRP_TOP)_ss.lib $(VIEWS_BAD)/$(IRP_TOP)_shift.sdc
	@sed -f tests/cases/truncated_liberty.sed $(VIEWS)/$(IRP_TOP)_ss.lib > $(VIEWS_BAD)/$(IRP_TOP)_ss.lib
	@test $$(wc -l < $(VIEWS_BAD)/$(IRP_TOP)_ss.lib) -lt $$(wc -l < $(VIEWS)/$(IRP_TOP)_ss.lib) \
	    || { echo "FAIL  truncated_liberty.sed left the model whole"; exit 1; }
	@if VIEWS_DIR=$(VIEWS_BAD) timeout $(VIEW_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_views.tcl \
	        > $(IRP_BUILD)/logs/views_check_bad.log 2>&1; then \
	    grep "^PASS\|^FAIL" $(IRP_BUILD)/logs/views_check_bad.log; echo "FAIL  check_views passed broken views"; exit 1; \
	fi
	@grep -q "^FAIL  liberty .* $(IRP_TOP)_ss.lib" $(IRP_BUILD)/logs/views_check_bad.log \
	    && grep -q "^FAIL  sdc .* $(IRP_TOP)_shift.sdc .*missing" $(IRP_BUILD)/logs/views_check_bad.log \
	    && [ $$(grep -c "^FAIL" $(IRP_BUILD)/logs/views_check_bad.log) = 2 ] \
	    || { tail -60 $(IRP_BUILD)/logs/views_check_bad.log; echo "FAIL  check_views missed a planted fault or failed elsewhere"; exit 1; }
	@grep "^FAIL" $(IRP_BUILD)/logs/views_check_bad.log
	@echo "check_views failed on the cut model and the missing constraints as it must"

# ----------------------------------------------------------------------------
# Device-layer comparison
# ----------------------------------------------------------------------------

A0_GDS ?= build/irp/6_final.gds
A1_GDS ?= build/irp_a1/6_final.gds

device-compare:
	timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/compare_device_layers.py --layers $(LAYER_MAP) \
	    --threads $(NUM_THREADS) $(A0_GDS) $(A1_GDS)

# The comparison must fail on a copy of A0 with one square added on Gate,
# and on that layer alone.
device-compare-bad:
	@mkdir -p $(IRP_BUILD)/cases $(IRP_BUILD)/logs
	$(PYTHON_EXE) tests/cases/plant_device_shape.py --layers $(LAYER_MAP) --layer Gate \
	    $(A0_GDS) $(IRP_BUILD)/cases/device_planted.gds
	@if timeout $(VIEW_TIMEOUT) $(PYTHON_EXE) scripts/compare_device_layers.py --layers $(LAYER_MAP) \
	        --threads $(NUM_THREADS) $(A0_GDS) $(IRP_BUILD)/cases/device_planted.gds \
	        > $(IRP_BUILD)/logs/device_compare_bad.log 2>&1; then \
	    cat $(IRP_BUILD)/logs/device_compare_bad.log; echo "FAIL  compare_device_layers passed a changed Gate layer"; exit 1; \
	fi
	@grep -q "^FAIL  Gate .* differ" $(IRP_BUILD)/logs/device_compare_bad.log \
	    && [ $$(grep -c "^FAIL" $(IRP_BUILD)/logs/device_compare_bad.log) = 1 ] \
	    || { cat $(IRP_BUILD)/logs/device_compare_bad.log; echo "FAIL  compare_device_layers missed the planted shape or failed elsewhere"; exit 1; }
	@grep "^FAIL" $(IRP_BUILD)/logs/device_compare_bad.log
	@echo "compare_device_layers failed on the planted Gate square as it must"
