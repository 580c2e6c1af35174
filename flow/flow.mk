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
FLOORPLAN_INPUTS = $(IRP_BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/bumps.tcl flow/scan_swap.tcl \
                   constraints/irp_func.sdc constraints/irp_common.sdc
PLACE_INPUTS     = $(IRP_BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl \
                   constraints/irp_func.sdc constraints/irp_common.sdc
DFT_INPUTS       = $(IRP_BUILD)/3_place.odb flow/setup.tcl flow/dft.tcl
CTS_INPUTS       = $(IRP_BUILD)/4_dft.odb flow/setup.tcl flow/cts.tcl flow/scan_restitch.tcl flow/port_balance.tcl \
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

.PHONY: synth floorplan place dft groute picture

synth:
	$(call stage,$(IRP_BUILD)/1_synth.v,$(SYNTH_INPUTS),$(YOSYS) -c flow/synth.tcl,1_synth)

floorplan: synth
	$(call stage,$(IRP_BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_floorplan)

place: floorplan
	$(call stage,$(IRP_BUILD)/3_place.odb,$(PLACE_INPUTS),$(OPENROAD) -no_init -exit flow/place.tcl,3_place)

dft: place
	$(call stage,$(IRP_BUILD)/4_dft.odb,$(DFT_INPUTS),$(OPENROAD) -no_init -exit flow/dft.tcl,4_dft)

.PHONY: cts
cts: dft
	$(call stage,$(IRP_BUILD)/4_cts.odb,$(CTS_INPUTS),$(OPENROAD) -no_init -exit flow/cts.tcl,4_cts)

groute: place
	$(call stage,$(IRP_BUILD)/3_groute.odb,$(GROUTE_INPUTS),$(OPENROAD) -no_init -exit flow/groute.tcl,3_groute)

picture: groute
	$(call stage,$(IRP_BUILD)/irp_layout.png,$(PICTURE_INPUTS),QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/picture.tcl,picture)

PICTURE_FINAL_INPUTS = $(IRP_BUILD)/6_final.gds flow/setup.tcl flow/picture_final.tcl

.PHONY: picture-final
# The copies for the README and runs/ are cut to 320 pixels and 32 colours
# (ImageMagick)
picture-final: final
	$(call stage,$(IRP_BUILD)/irp_final.png,$(PICTURE_FINAL_INPUTS),QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/picture_final.tcl,picture_final)
	convert $(IRP_BUILD)/irp_final.png -resize 320x320 -colors 32 PNG8:$(IRP_BUILD)/irp_final_small.png
	convert $(IRP_BUILD)/irp_plan.png -resize 320x320 -colors 32 PNG8:$(IRP_BUILD)/irp_plan_small.png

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

# ----------------------------------------------------------------------------
# Routing and final stages
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3
export PYTHON_EXE

ROUTE_GLOBAL_INPUTS = $(IRP_BUILD)/4_cts.odb flow/setup.tcl flow/route_global.tcl \
                      constraints/irp_func.sdc constraints/irp_common.sdc
ROUTE_DETAIL_INPUTS = $(IRP_BUILD)/5_groute.odb flow/setup.tcl flow/route_detail.tcl \
                      constraints/irp_func.sdc constraints/irp_common.sdc
ECO_INPUTS          = $(IRP_BUILD)/5_route.odb $(IRP_BUILD)/5_route.spef flow/setup.tcl flow/eco.tcl \
                      flow/window_edges.tcl constraints/irp_func.sdc constraints/irp_common.sdc
ECO_FIX_INPUTS      = $(IRP_BUILD)/5_eco.odb $(IRP_BUILD)/5_eco.spef $(IRP_BUILD)/reports/5_eco_drc.rpt \
                      flow/setup.tcl flow/eco_fix.tcl flow/route_markers.tcl flow/window_edges.tcl \
                      constraints/irp_func.sdc constraints/irp_common.sdc
FINAL_INPUTS        = $(IRP_BUILD)/5_fix.odb flow/setup.tcl flow/final.tcl flow/gds.py \
                      constraints/irp_func.sdc constraints/irp_common.sdc

.PHONY: route-global route eco eco-fix final gds-check route-check

# Global and detailed route are separate stages, so a failed detailed route
# starts again from the stored global route.
route-global: cts
	$(call stage,$(IRP_BUILD)/5_groute.odb,$(ROUTE_GLOBAL_INPUTS),$(OPENROAD) -no_init -exit flow/route_global.tcl,5_groute)

route: route-global
	$(call stage,$(IRP_BUILD)/5_route.odb,$(ROUTE_DETAIL_INPUTS),$(OPENROAD) -no_init -exit flow/route_detail.tcl,5_route)

# Timing repair on the routed database, with extracted parasitics
eco: route
	$(call stage,$(IRP_BUILD)/5_eco.odb,$(ECO_INPUTS),$(OPENROAD) -no_init -exit flow/eco.tcl,5_eco)

# Vt swaps for the last setup and slew misses, and a new route of the nets
# that the router's markers name, judged on the ECO's extracted wires
eco-fix: eco
	$(call stage,$(IRP_BUILD)/5_fix.odb,$(ECO_FIX_INPUTS),$(OPENROAD) -no_init -exit flow/eco_fix.tcl,5_fix)

# The GDS is written last, so its hash stands for the whole stage
final: eco-fix
	$(call stage,$(IRP_BUILD)/6_final.gds,$(FINAL_INPUTS),$(OPENROAD) -no_init -exit flow/final.tcl,6_final)

# Slack and compare slack of the final database at SS, from the fix stage's SPEF
.PHONY: final-report
final-report: final
	@mkdir -p $(IRP_BUILD)/logs
	$(OPENROAD) -no_init -exit flow/final_report.tcl > $(IRP_BUILD)/logs/6_final_report.log 2>&1 \
	    || { tail -20 $(IRP_BUILD)/logs/6_final_report.log; exit 1; }
	@cat $(IRP_BUILD)/reports/6_final_summary.txt

# ----------------------------------------------------------------------------
# GDS merge check
# ----------------------------------------------------------------------------

# The merge must refuse a DEF with a macro that has no layout and no vias
ASAP7 = $(FLOW_HOME)/platforms/asap7

gds-check:
	@mkdir -p $(IRP_BUILD)/cases $(IRP_BUILD)/logs
	@if $(PYTHON_EXE) flow/gds.py --def tests/cases/gds_no_layout.def --top gds_case \
	        --tech $(ASAP7)/KLayout/asap7.lyt --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	        --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/fakeregfile_128x64.lef \
	        --gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds --out $(IRP_BUILD)/cases/gds_no_layout.gds \
	        > $(IRP_BUILD)/logs/gds_check.log 2>&1; then \
	    echo "gds.py streamed a DEF with a macro that has no layout"; exit 1; \
	fi
	@grep -q "cell fakeregfile_128x64 has no layout" $(IRP_BUILD)/logs/gds_check.log \
	    && grep -q "vias were not streamed" $(IRP_BUILD)/logs/gds_check.log \
	    || { echo "gds.py failed for another reason"; cat $(IRP_BUILD)/logs/gds_check.log; exit 1; }
	@grep "error:" $(IRP_BUILD)/logs/gds_check.log
	@echo "gds.py refused the DEF as it must"

# ----------------------------------------------------------------------------
# Insertion delay check
# ----------------------------------------------------------------------------

.PHONY: insertion-check insertion-check-bad

INSERTION_DB   ?= $(IRP_BUILD)/4_cts.odb
INSERTION_SPEF ?=

insertion-check: cts
	CHECK_DB=$(INSERTION_DB) CHECK_SPEF=$(INSERTION_SPEF) timeout 1200 $(OPENROAD) -no_init -exit scripts/check_insertion.tcl

# The check must fail on a tree with one register clocked 300 ps late, and
# on the database before the tree, where it must not read the port's own
# delay as an insertion delay.
insertion-check-bad: cts
	@mkdir -p $(IRP_BUILD)/logs
	timeout 1200 $(OPENROAD) -no_init -exit tests/cases/late_clock_leaf.tcl > $(IRP_BUILD)/logs/late_clock_leaf.log 2>&1
	@if CHECK_DB=$(IRP_BUILD)/cases/late_clock_leaf.odb timeout 1200 $(OPENROAD) -no_init -exit scripts/check_insertion.tcl \
	        > $(IRP_BUILD)/logs/check_insertion_late.log 2>&1; then \
	    echo "check_insertion passed a late leaf"; exit 1; \
	fi
	@target=$$(sed -n 's/^late leaf: //p' $(IRP_BUILD)/logs/late_clock_leaf.log); \
	grep "^FAIL  insertion_delay  max .* over the limit" $(IRP_BUILD)/logs/check_insertion_late.log | grep -qF "$$target/CLK" \
	    || { echo "check_insertion missed the late leaf $$target"; cat $(IRP_BUILD)/logs/check_insertion_late.log; exit 1; }
	@if CHECK_DB=$(IRP_BUILD)/4_dft.odb timeout 1200 $(OPENROAD) -no_init -exit scripts/check_insertion.tcl \
	        > $(IRP_BUILD)/logs/check_insertion_no_tree.log 2>&1; then \
	    echo "check_insertion passed a database without a clock tree"; exit 1; \
	fi
	@grep -q "^FAIL  insertion_delay  no clock tree" $(IRP_BUILD)/logs/check_insertion_no_tree.log \
	    || { echo "check_insertion missed the missing tree"; cat $(IRP_BUILD)/logs/check_insertion_no_tree.log; exit 1; }
	@grep -h "^FAIL" $(IRP_BUILD)/logs/check_insertion_late.log $(IRP_BUILD)/logs/check_insertion_no_tree.log
	@echo "check_insertion failed on both bad inputs as it must"

# ----------------------------------------------------------------------------
# Route check
# ----------------------------------------------------------------------------

# The global route stage must stop on a database that overflows
route-check: cts
	@mkdir -p $(IRP_BUILD)/logs
	$(OPENROAD) -no_init -exit tests/cases/route_overflow.tcl > $(IRP_BUILD)/logs/route_overflow_case.log 2>&1
	@if IRP_BUILD=$(IRP_BUILD)/cases $(OPENROAD) -no_init -exit flow/route_global.tcl \
	        > $(IRP_BUILD)/logs/route_overflow.log 2>&1; then \
	    echo "route_global.tcl passed a blocked database"; exit 1; \
	fi
	@grep "global route overflows by" $(IRP_BUILD)/logs/route_overflow.log \
	    || { echo "route_global.tcl failed for another reason"; tail -20 $(IRP_BUILD)/logs/route_overflow.log; exit 1; }
	@echo "route_global.tcl stopped on the overflow as it must"

# ----------------------------------------------------------------------------
# Spare cell check
# ----------------------------------------------------------------------------

.PHONY: spares-check spares-check-bad

# The spare flops reach clock leaves only once the tree is built, so
# clock_leaves fails on 4_dft.odb. Later stages give their own database.
SPARES_DB ?= $(IRP_BUILD)/4_dft.odb

spares-check: dft
	CHECK_DB=$(SPARES_DB) $(OPENROAD) -no_init -exit scripts/check_spares.tcl

# The check must fail on a copy with one group's logic removed and one
# spare input left floating.
spares-check-bad: dft
	$(OPENROAD) -no_init -exit tests/cases/bad_spares.tcl > $(IRP_BUILD)/logs/bad_spares.log 2>&1
	@if CHECK_DB=$(IRP_BUILD)/cases/bad_spares.odb $(OPENROAD) -no_init -exit scripts/check_spares.tcl \
	        > $(IRP_BUILD)/logs/check_spares_bad.log 2>&1; then \
	    echo "check_spares passed broken spare groups"; exit 1; \
	fi
	@grep -q "^FAIL  mix" $(IRP_BUILD)/logs/check_spares_bad.log && grep -q "^FAIL  inputs_tied" $(IRP_BUILD)/logs/check_spares_bad.log \
	    || { echo "check_spares missed a planted fault"; cat $(IRP_BUILD)/logs/check_spares_bad.log; exit 1; }
	@grep "^FAIL" $(IRP_BUILD)/logs/check_spares_bad.log
	@echo "check_spares failed on the broken spare groups as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad

# Until the final stage exists the netlist is written from 4_dft.odb
SCAN_DB     ?= $(IRP_BUILD)/4_dft.odb
SCAN_CHAINS ?= $(IRP_BUILD)/4_dft_chains.txt
SCAN_WORK    = $(IRP_BUILD)/scan_shift

scan-shift: dft
	@mkdir -p $(SCAN_WORK)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WORK)/netlist.v \
	    $(OPENROAD) -no_init -exit scripts/scan_shift/write_netlist.tcl > $(IRP_BUILD)/logs/scan_netlist.log 2>&1
	scripts/scan_shift/run.sh $(SCAN_WORK)/netlist.v $(SCAN_CHAINS) $(SCAN_WORK)

# The simulation must fail on chain 3 alone when one of its links is cut
scan-shift-bad: dft
	$(OPENROAD) -no_init -exit tests/cases/cut_scan_link.tcl > $(IRP_BUILD)/logs/cut_scan_link.log 2>&1
	@if scripts/scan_shift/run.sh $(IRP_BUILD)/cases/scan_cut.v $(IRP_BUILD)/4_dft_chains.txt \
	        $(IRP_BUILD)/cases/scan_shift > $(IRP_BUILD)/logs/scan_shift_bad.log 2>&1; then \
	    echo "the shift simulation passed a cut chain"; exit 1; \
	fi
	@grep -q "^FAIL chain 3:" $(IRP_BUILD)/logs/scan_shift_bad.log \
	    && [ $$(grep -c "^FAIL chain" $(IRP_BUILD)/logs/scan_shift_bad.log) -eq 1 ] \
	    || { echo "the shift simulation missed the cut link or failed elsewhere"; cat $(IRP_BUILD)/logs/scan_shift_bad.log; exit 1; }
	@grep "^FAIL chain" $(IRP_BUILD)/logs/scan_shift_bad.log
	@echo "the shift simulation failed on the cut chain as it must"
