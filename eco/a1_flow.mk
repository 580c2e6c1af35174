# ============================================================================
# a1_flow.mk
# Synthesis, spare-cell ECO and checks of A1
# ============================================================================

A0_BUILD ?= build/irp
A1_BUILD ?= build/irp_a1
A1_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_a1.json"))["files"]))')

export A0_BUILD

# A0 is built first only when it is the project's own build folder, so that
# a copied base in another folder starts no A0 flow.
A1_BASE = $(if $(filter $(abspath $(A0_BUILD)),$(abspath $(IRP_BUILD))),final)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

A1_SYNTH_INPUTS = eco/design_a1.json $(A1_RTL) flow/synth.tcl flow/abc_speed.script
A1_ECO_INPUTS   = $(A0_BUILD)/6_final.odb flow/setup.tcl flow/eco_a1.tcl flow/window_edges.tcl flow/route_markers.tcl flow/gds.py \
                  constraints/irp_func.sdc constraints/irp_common.sdc
A1_COUNT_INPUTS = $(A0_BUILD)/6_final.odb $(A1_BUILD)/6_final.odb $(A1_BUILD)/eco_a1_cells.txt \
                  scripts/count_eco_gates.tcl

# The stage macro of flow.mk keeps its logs and hashes under IRP_BUILD. The
# A1 targets set it privately, so a prerequisite such as final still builds
# A0 in its own folder.
a1-synth a1-eco a1-count a1-count-bad spares-check-a1 spares-check-a1-bad: private IRP_BUILD = $(A1_BUILD)
a1-synth: private IRP_RTL = $(A1_RTL)

.PHONY: a1-synth a1-eco a1-count a1-count-bad

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

a1-synth: a1-rtl
	$(call stage,$(A1_BUILD)/1_synth.v,$(A1_SYNTH_INPUTS),$(YOSYS) -c flow/synth.tcl,1_synth)

# The GDS is written last, so its hash stands for the whole stage
a1-eco: $(A1_BASE)
	$(call stage,$(A1_BUILD)/6_final.gds,$(A1_ECO_INPUTS),$(OPENROAD) -no_init -exit flow/eco_a1.tcl,eco_a1)

a1-count: a1-eco
	$(call stage,$(A1_BUILD)/eco_a1_count.txt,$(A1_COUNT_INPUTS),$(OPENROAD) -no_init -exit scripts/count_eco_gates.tcl,eco_a1_count)
	@cat $(A1_BUILD)/eco_a1_count.txt

# ----------------------------------------------------------------------------
# Gate count check
# ----------------------------------------------------------------------------

# The count must fail on a copy of A1 with one spare cell moved, one
# instance added and one pin outside the ECO rewired
a1-count-bad: a1-eco
	@mkdir -p $(A1_BUILD)/cases $(A1_BUILD)/logs
	ECO_DB=$(A1_BUILD)/6_final.odb ECO_BAD_DB=$(A1_BUILD)/cases/bad_eco.odb \
	    $(OPENROAD) -no_init -exit tests/cases/bad_eco.tcl > $(A1_BUILD)/logs/bad_eco.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/bad_eco.log; exit 1; }
	@if ECO_DB=$(A1_BUILD)/cases/bad_eco.odb ECO_COUNT=$(A1_BUILD)/cases/bad_eco_count.txt \
	        $(OPENROAD) -no_init -exit scripts/count_eco_gates.tcl > $(A1_BUILD)/logs/count_bad.log 2>&1; then \
	    echo "count_eco_gates passed a database with a moved spare, an added cell and a rewired pin"; exit 1; \
	fi
	@moved=$$(sed -n 's/^moved: //p' $(A1_BUILD)/logs/bad_eco.log); \
	added=$$(sed -n 's/^added: //p' $(A1_BUILD)/logs/bad_eco.log); \
	rewired=$$(sed -n 's/^rewired: //p' $(A1_BUILD)/logs/bad_eco.log); \
	grep -q "^FAIL  moved .*$$moved" $(A1_BUILD)/logs/count_bad.log \
	    && grep -q "^FAIL  added .*$$added" $(A1_BUILD)/logs/count_bad.log \
	    && grep "^FAIL  pins" $(A1_BUILD)/logs/count_bad.log | grep -qF "$$rewired" \
	    || { echo "count_eco_gates missed a planted fault"; cat $(A1_BUILD)/logs/count_bad.log; exit 1; }
	@grep "^FAIL" $(A1_BUILD)/logs/count_bad.log
	@echo "count_eco_gates failed on the changed database as it must"

# ----------------------------------------------------------------------------
# Spare cell check
# ----------------------------------------------------------------------------

.PHONY: spares-check-a1 spares-check-a1-bad

# The spares listed by the ECO stage are left out of the tie checks, and the
# others must keep A0's places, ties and scan neighbours
A1_SPARES = SPARES_USED=$(A1_BUILD)/eco_a1_cells.txt SPARES_BASE_DB=$(A0_BUILD)/6_final.odb

spares-check-a1: a1-eco
	CHECK_DB=$(A1_BUILD)/6_final.odb $(A1_SPARES) $(OPENROAD) -no_init -exit scripts/check_spares.tcl

# The check must fail on a copy of A1 with one input of an unused spare
# taken off its tie net, and name that pin
spares-check-a1-bad: a1-eco
	@mkdir -p $(A1_BUILD)/cases $(A1_BUILD)/logs
	ECO_DB=$(A1_BUILD)/6_final.odb ECO_BAD_DB=$(A1_BUILD)/cases/bad_spares_a1.odb SPARES_USED=$(A1_BUILD)/eco_a1_cells.txt \
	    $(OPENROAD) -no_init -exit tests/cases/bad_spares_a1.tcl > $(A1_BUILD)/logs/bad_spares_a1.log 2>&1 \
	    || { tail -20 $(A1_BUILD)/logs/bad_spares_a1.log; exit 1; }
	@if CHECK_DB=$(A1_BUILD)/cases/bad_spares_a1.odb $(A1_SPARES) \
	        $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(A1_BUILD)/logs/check_spares_a1_bad.log 2>&1; then \
	    echo "check_spares passed an unused spare with an untied input"; exit 1; \
	fi
	@untied=$$(sed -n 's/^untied: //p' $(A1_BUILD)/logs/bad_spares_a1.log); \
	test -n "$$untied" && grep "^FAIL  inputs_tied" $(A1_BUILD)/logs/check_spares_a1_bad.log | grep -qF "$$untied" \
	    || { echo "check_spares missed a planted fault"; cat $(A1_BUILD)/logs/check_spares_a1_bad.log; exit 1; }
	@grep "^FAIL" $(A1_BUILD)/logs/check_spares_a1_bad.log
	@echo "check_spares failed on the untied spare as it must"

# ----------------------------------------------------------------------------
# Each change alone
# ----------------------------------------------------------------------------

# A0's RTL with one change's patch in build/a1_a or build/a1_b, and a design
# file that names it. Its bench is A1's (make a1-rtl), which the proof does
# not run.
.PHONY: a1-rtl-a a1-rtl-b a1-proof-a a1-proof-b a1-proofs

a1-rtl-a a1-rtl-b: a1-rtl-%: a1-rtl
	rm -rf build/a1_$*
	mkdir -p build/a1_$*
	cp -R rtl build/a1_$*/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d build/a1_$* < eco/change_$*.patch
	sed 's|"build/a1/rtl/|"build/a1_$*/rtl/|' eco/design_a1.json > build/a1_$*/design.json
	@if grep -q '"build/a1/rtl/' build/a1_$*/design.json; then \
	    echo "build/a1_$*/design.json still names build/a1/rtl"; exit 1; fi

# The change alone is connected on A0's final database before routing, and
# the rtl check of signoff/irp_a1_change.toml proves that netlist against
# the RTL with that patch alone. The target fails unless rtl passes.
a1-proof-a a1-proof-b: a1-proof-%: a1-rtl-% $(A1_BASE)
	mkdir -p build/irp_a1_$*/logs build/signoff
	IRP_BUILD=build/irp_a1_$* IRP_A1_CHANGES=$(if $(filter a,$*),A,B) IRP_A1_LOGIC_ONLY=1 \
	    $(OPENROAD) -no_init -exit flow/eco_a1.tcl > build/irp_a1_$*/logs/eco_logic.log 2>&1 \
	    || { tail -20 build/irp_a1_$*/logs/eco_logic.log; exit 1; }
	grep "^ECO: change" build/irp_a1_$*/logs/eco_logic.log
	-$(SIGNOFF) run signoff/irp_a1_change.toml -D change=$* -j $(NUM_THREADS) --only rtl \
	    --out build/signoff/irp_a1_change_$*
	python3 -c 'import json, sys; check = json.load(open("build/signoff/irp_a1_change_$*/report.json"))["checks"]["rtl"]; \
	    [print(item["status"], item["name"], item["text"]) for item in check.get("items", [])]; \
	    print("rtl", check["status"]); sys.exit(check["status"] != "pass")'

a1-proofs: a1-proof-a a1-proof-b

# Planted case of the per-change proof: change A alone connected on A0's
# final database, proved against A0's RTL with change B's patch alone. The
# target passes only if sign-off's rtl check fails on that pair; a pass, an
# undecided proof or a crash of the check makes it fail.
.PHONY: a1-proof-bad

a1-proof-bad: a1-rtl-b $(A1_BASE)
	rm -rf build/irp_a1_ab build/a1_ab
	mkdir -p build/irp_a1_ab/logs build/a1_ab build/signoff
	IRP_BUILD=build/irp_a1_ab IRP_A1_CHANGES=A IRP_A1_LOGIC_ONLY=1 \
	    $(OPENROAD) -no_init -exit flow/eco_a1.tcl > build/irp_a1_ab/logs/eco_logic.log 2>&1 \
	    || { tail -20 build/irp_a1_ab/logs/eco_logic.log; exit 1; }
	grep "^ECO: change" build/irp_a1_ab/logs/eco_logic.log
	cp build/a1_b/design.json build/a1_ab/design.json
	-$(SIGNOFF) run signoff/irp_a1_change.toml -D change=ab -j $(NUM_THREADS) --only rtl \
	    --out build/signoff/irp_a1_change_ab
	python3 -c 'import json, sys; check = json.load(open("build/signoff/irp_a1_change_ab/report.json"))["checks"]["rtl"]; \
	    [print(item["status"], item["name"], item["text"]) for item in check.get("items", [])]; \
	    failed = check["status"] == "fail" and any(item["status"] == "fail" for item in check.get("items", [])); \
	    print("rtl", check["status"], "on change A against the RTL of change B:", "failed as it must" if failed else "did not fail"); \
	    sys.exit(not failed)'
