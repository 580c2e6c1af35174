# ============================================================================
# equiv_cones.mk
# Next-state proof of listed A1 registers
# ============================================================================

A1_BUILD            ?= build/irp_a1
YOSYS               ?= yosys
EQUIV_CONES_LIST    ?= signoff/equiv_cones.txt
EQUIV_CONES_TIMEOUT ?= 900
EQUIV_CONES_LIMIT   ?= 1200
EQUIV_CONES_BAD      = $(A1_BUILD)/cases/equiv_cones_bad.v

.PHONY: a1-equiv-cones a1-equiv-cones-bad

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Runs scripts/equiv_cones.tcl on final netlist $(1) into folder $(2), with
# its output in log $(3). Yosys stops on a parse error or an unknown cell
# with an ERROR line and no result line of the script, so that line becomes
# the reason.
define equiv_cones_run
	@mkdir -p $(A1_BUILD)/logs
	@status=0; A1_BUILD=$(A1_BUILD) EQUIV_CONES_FINAL=$(1) EQUIV_CONES_OUT=$(2) \
	    EQUIV_CONES_LIST=$(EQUIV_CONES_LIST) EQUIV_CONES_TIMEOUT=$(EQUIV_CONES_TIMEOUT) NUM_THREADS=$(NUM_THREADS) \
	    timeout $(EQUIV_CONES_LIMIT) $(YOSYS) -q -l $(basename $(3))_yosys.log -c scripts/equiv_cones.tcl \
	    > $(3) 2>&1 || status=$$?; \
	if [ $$status = 124 ]; then \
	    echo "FAIL  equiv_cones   time-out after $(EQUIV_CONES_LIMIT) s" >> $(3); \
	elif [ $$status != 0 ] && ! grep -q "^FAIL" $(3); then \
	    echo "FAIL  equiv_cones   Yosys stopped: $$(grep -m1 -h "ERROR" $(3) $(basename $(3))_yosys.log | head -1)" >> $(3); \
	elif [ $$status = 0 ] && ! grep -q "^pass  equiv_cones" $(3); then \
	    echo "FAIL  equiv_cones   no result line" >> $(3); \
	fi
endef

a1-equiv-cones:
	$(call equiv_cones_run,$(A1_BUILD)/6_final.v,$(A1_BUILD)/equiv_cones,$(A1_BUILD)/logs/equiv_cones.log)
	@cat $(A1_BUILD)/logs/equiv_cones.log
	@! grep -q "^FAIL" $(A1_BUILD)/logs/equiv_cones.log

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The sed script must change exactly one gate of the copy, and the proof
# must then find ev_ecc_corr_reg different.
a1-equiv-cones-bad:
	@mkdir -p $(A1_BUILD)/cases
	@sed -f tests/cases/ecc_xnor_to_xor.sed $(A1_BUILD)/6_final.v > $(EQUIV_CONES_BAD)
	@test "$$(diff $(A1_BUILD)/6_final.v $(EQUIV_CONES_BAD) | grep -c '^<')" = 1 \
	    || { echo "FAIL  ecc_xnor_to_xor.sed did not change exactly one line"; exit 1; }
	$(call equiv_cones_run,$(EQUIV_CONES_BAD),$(A1_BUILD)/cases/equiv_cones_bad,$(A1_BUILD)/logs/equiv_cones_bad.log)
	@if ! grep -q "^FAIL" $(A1_BUILD)/logs/equiv_cones_bad.log; then \
	    cat $(A1_BUILD)/logs/equiv_cones_bad.log; echo "FAIL  equiv_cones passed a netlist with a syndrome XNOR made XOR"; exit 1; \
	fi
	@grep -q "^differs  *ev_ecc_corr_reg " $(A1_BUILD)/logs/equiv_cones_bad.log \
	    || { cat $(A1_BUILD)/logs/equiv_cones_bad.log; echo "FAIL  equiv_cones missed the changed gate in ev_ecc_corr"; exit 1; }
	@grep "^differs\|^FAIL" $(A1_BUILD)/logs/equiv_cones_bad.log
	@echo "equiv_cones failed on the netlist with one syndrome XNOR made XOR as it must"
